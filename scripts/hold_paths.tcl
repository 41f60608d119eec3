# Hold paths through the hold cells

source [file dirname [info script]]/measure_load.tcl
set mode $::env(MEASURE_MODE)
if {$mode ni {func shift}} { measure_fail "mode $mode is neither func nor shift" }
set table_file $out_dir/hold_paths_${mode}_$corner.csv
file delete $table_file

# Read the corner's libraries, the layout and its parasitics, then the constraints
# The constraints come last, as in sign-off, because their port budgets count from the register
# nearest the mean clock arrival, which the timer finds when the SDC is read: read before the
# parasitics, it picked another register and moved the port paths by up to 7 ps.
switch -- $corner {
    ss { set libraries $::env(SLOW_LIB_FILES) }
    ff { set libraries $::env(FAST_LIB_FILES) }
    default { measure_fail "corner $corner is neither ss nor ff" }
}
foreach library $libraries { read_liberty $library }
load_layout
set spef $::env(MEASURE_SPEF)
if {![file readable $spef]} { measure_fail "cannot read $spef" }
lappend ::measure_inputs $spef
read_spef $spef

# Time mode func as sign-off does, with scan_en held at 0
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set sdc_file $::env(MEASURE_SDC)
if {![file readable $sdc_file]} { measure_fail "cannot read $sdc_file" }
lappend ::measure_inputs $sdc_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the hold cells
set hold_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] || [string match HB* [[$inst getMaster] getName]]} {
        dict set hold_cells $name 1
    }
}
if {![dict size $hold_cells]} { measure_fail "$design_file holds no hold cell" }
puts "[dict size $hold_cells] hold cells"

# Return the pin's instance name, or the port name
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin instance]]
}

# Return the master of the pin's instance, or "port"
proc master_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    get_property [$pin instance] ref_name
}

# Find the worst hold path of every endpoint that a hold cell is in front of
# The pins of a path run from its end back through the data path to the launching clock pin
# and on into the clock tree, so the data path ends at the first pin of the clock network or
# at the input port it starts from. Everything is read off the paths before any arrival is
# asked for, since the timer crashed on a path read after that.
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} { measure_fail "no hold path in mode $mode at $corner" }
set paths {}
foreach end $ends {
    set on_path {}
    set start ""
    foreach pin [[$end path] pins] {
        if {[sta::is_clock $pin] || ([$pin is_top_level_port] && [sta::pin_direction $pin] eq "input")} {
            set start $pin
            break
        }
        set name [owner $pin]
        if {[dict exists $hold_cells $name] && [lindex [split [get_full_name $pin] /] end] eq "Y"} {
            lappend on_path $name
        }
    }
    if {![llength $on_path]} continue
    if {$start eq ""} { measure_fail "a hold path to [get_full_name [$end pin]] has no start" }
    lappend paths [list $on_path $start [$end pin] [sta::time_sta_ui [$end slack]] \
        [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]]]
}
set path_count [llength $ends]
unset ends
puts "$path_count hold paths, [llength $paths] of them through hold cells"

# Earliest arrival at a pin on each edge
proc early_arrival {pin} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {[string is double -strict $time] && abs($time) < 1e20} { dict set times $edge $time }
    }
    return $times
}

# Delay of each hold cell, the mean of its rise and fall delays on the earliest arrivals
# A path's pins carry no edge, so the edge that a path takes through the cell is not known.
set cell_delay [dict create]
foreach name [dict keys $hold_cells] {
    set input [early_arrival [get_pins $name/A]]
    set output [early_arrival [get_pins $name/Y]]
    set delays {}
    foreach edge {rise fall} {
        if {[dict exists $input $edge] && [dict exists $output $edge]} {
            lappend delays [expr {[dict get $output $edge] - [dict get $input $edge]}]
        }
    }
    if {[llength $delays]} {
        dict set cell_delay $name [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
}
puts "[dict size $cell_delay] hold cells with a timed input and output"

# Write one row for each hold cell on each path
# The launch time is the arrival at the path's first pin on the edge that launched the data,
# the latest one not after the data's arrival at the end.
set table [open_table $table_file {mode corner cell start start_master end end_master slack_ps cells_ps path_cells \
    launch_ps arrival_ps required_ps}]
set rows 0
foreach entry $paths {
    lassign $entry on_path start end_pin slack arrival required
    set launch ""
    foreach time [dict values [early_arrival $start]] {
        if {$time <= $arrival + 1e-3 && ($launch eq "" || $time > $launch)} { set launch $time }
    }
    if {$launch eq ""} { measure_fail "no launch time at [get_full_name $start] for [get_full_name $end_pin]" }
    set cells 0.0
    foreach name $on_path {
        if {![dict exists $cell_delay $name]} { measure_fail "hold cell $name has no delay at $corner" }
        set cells [expr {$cells + [dict get $cell_delay $name]}]
    }
    set fields [list [get_full_name $start] [master_of $start] [get_full_name $end_pin] [master_of $end_pin] \
        [format %.2f $slack] [format %.2f $cells] [llength $on_path] [format %.2f $launch] [format %.2f $arrival] \
        [format %.2f $required]]
    foreach name $on_path {
        puts $table [join [list $mode $corner $name {*}$fields] ,]
        incr rows
    }
}
close $table
puts "$rows rows for hold cells on hold paths in mode $mode at $corner"
puts "Wrote $table_file"
