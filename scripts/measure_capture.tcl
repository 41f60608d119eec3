# ADC lane capture

source [file dirname [info script]]/measure_load.tcl
set table_file $out_dir/capture_$corner.csv
file delete $table_file
load_timing

set table [open_table $table_file {corner lane edge register setup_slack_ps hold_slack_ps data_late_ps data_early_ps \
    clock_late_ps clock_early_ps mismatch_late_ps mismatch_early_ps} [list [clock_periods]]]

# Data delay from the first cell input on the port's net to D, on the worst path of a side
proc data_delay {port pin side} {
    set ends [find_timing_paths -from $port -to $pin -path_delay $side -group_path_count 8 -endpoint_path_count 8]
    if {![llength $ends]} { measure_fail "no $side path from [get_full_name $port] to [get_full_name $pin]" }
    set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0]
    lassign $worst slack end
    set points [get_property $end points]
    if {[llength $points] < 3} { measure_fail "the $side path to [get_full_name $pin] has no cell" }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
    list $slack $delay
}

foreach {clock bus} {adc_a_clk adc_a_data adc_b_clk adc_b_data} {
    puts "Lanes of $clock"

    # Find the clock's arrival at the first cell input on its port's net
    set clock_net [get_nets -of_objects [get_ports $clock]]
    set clock_loads [get_pins -of_objects $clock_net -filter "direction==input"]
    if {![llength $clock_loads]} { measure_fail "$clock drives no cell" }
    set clock_entry {}
    foreach edge {rise fall} {
        set early {}
        set late {}
        foreach load $clock_loads {
            dict for {key times} [dict filter [pin_arrivals $load] key [list $clock $edge $edge]] {
                lappend early [lindex $times 0]
                lappend late [lindex $times 1]
            }
        }
        if {![llength $early]} { measure_fail "no $edge arrival of $clock at its first cell" }
        dict set clock_entry $edge [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late]]
    }

    # Mark the registers of each edge
    set edge_of {}
    foreach edge {rise fall} {
        foreach register [all_registers -${edge}_clock $clock -edge_triggered] {
            dict set edge_of [get_full_name $register] $edge
        }
    }

    for {set bit 0} {$bit < 16} {incr bit} {
        set lane "$bus\[$bit\]"
        set port [get_ports $lane]
        if {![llength $port]} { measure_fail "no port $lane" }

        # Find the lane's capture flop of each edge
        set captures {}
        foreach pin [get_fanout -from $port -endpoints_only] {
            set register [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $edge_of $register]} { measure_fail "$lane reaches $register, which $clock does not clock" }
            dict lappend captures [dict get $edge_of $register] $pin
        }

        foreach edge {rise fall} {
            if {![dict exists $captures $edge] || [llength [dict get $captures $edge]] != 1} {
                measure_fail "$lane needs exactly one $edge-edge capture flop"
            }
            set pin [lindex [dict get $captures $edge] 0]
            set register [get_cells -of_objects $pin]
            set clock_pin [get_pins -of_objects $register -filter "is_register_clock==1"]

            lassign [data_delay $port $pin max] setup data_late
            lassign [data_delay $port $pin min] hold data_early
            lassign [register_latency $clock_pin $clock $edge] register_early register_late
            lassign [dict get $clock_entry $edge] entry_early entry_late
            set clock_late [expr {$register_late - $entry_late}]
            set clock_early [expr {$register_early - $entry_early}]
            set mismatch_late [expr {$data_late - $clock_late}]
            set mismatch_early [expr {$data_early - $clock_early}]

            puts [format "  %-14s %-4s setup %7.1f hold %7.1f data %6.1f/%6.1f clock %6.1f/%6.1f mismatch %6.1f/%6.1f ps" \
                $lane $edge $setup $hold $data_late $data_early $clock_late $clock_early $mismatch_late $mismatch_early]
            puts $table [join [list $corner $lane $edge [get_full_name $register] \
                {*}[lmap value [list $setup $hold $data_late $data_early $clock_late $clock_early $mismatch_late $mismatch_early] {
                    format_ps $value
                }]] ,]
        }
    }
}

close $table
puts "Wrote $table_file"
