# Cell mix and core utilization

source [file dirname [info script]]/measure_load.tcl
set table_file $out_dir/cells.csv
file delete $table_file
load_layout

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

# Count instances and area by master
set counts {}
set areas {}
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts $name
    dict set areas $name [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    dict set kinds $name [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
}
if {![dict size $counts]} { measure_fail "$design_file holds no instances" }

set table [open_table $table_file {master type count area_um2}]
puts $table [join [list CORE_AREA CORE 1 [format %.3f $core_area]] ,]
foreach name [lsort [dict keys $counts]] {
    puts $table [join [list $name [dict get $kinds $name] [dict get $counts $name] [format %.4f [dict get $areas $name]]] ,]
}
close $table
puts [format "%d instances of %d masters, core %.1f um2" [llength [$block getInsts]] [dict size $counts] $core_area]
puts "Wrote $table_file"
