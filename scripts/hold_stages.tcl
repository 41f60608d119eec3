# Hold cells of a stage database

source [file dirname [info script]]/measure_load.tcl
set stage $::env(HOLD_STAGE)
set table_file $out_dir/hold_stage_$stage.csv
file delete $table_file
load_layout

# List every hold cell
# Repair names the hold buffers it inserts hold<N>. The flow's own lane and reset delays are
# hold buffer cells (HB*) under other names.
set table [open_table $table_file {cell master}]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match hold* $name] || [string match HB* $master]} {
        puts $table "$name,$master"
        incr count
    }
}
close $table
if {!$count} { measure_fail "$design_file holds no hold cell" }
puts "$count hold cells in $design_file"
puts "Wrote $table_file"
