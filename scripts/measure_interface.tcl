# Port register clock arrivals

source [file dirname [info script]]/measure_load.tcl
set table_file $out_dir/interface_$corner.csv
file delete $table_file
load_timing

set interfaces {
    configuration  core_clk {cfg_valid cfg_data[*]} {cfg_ready}
    status         core_clk {sts_ready} {sts_valid sts_data[*]}
    "soft bits"    core_clk {} {soft_valid soft_data[*]}
    "memory bus in"  bus_clk {mbus_in[*]} {}
    "memory bus out" bus_clk {} {mbus_out[*]}
}

set table [open_table $table_file {corner interface clock pin early_ps late_ps}]

foreach {interface clock inputs outputs} $interfaces {
    set clock_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }

    # Collect the registers next to the ports
    set registers {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                dict set registers [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }

    set means {}
    foreach register [lsort [dict keys $registers]] {
        if {![dict exists $clock_pins $register]} {
            measure_fail "$register sits at the $interface ports but is not a rising-edge register of $clock"
        }
        set pin [dict get $clock_pins $register]
        lassign [register_latency $pin $clock rise] early late
        lappend means [expr {($early + $late) / 2}]
        puts $table [join [list $corner $interface $clock [get_full_name $pin] [format_ps $early] [format_ps $late]] ,]
    }
    if {![llength $means]} { measure_fail "no register found at the $interface ports" }
    puts [format "%-15s %-9s %4d registers, mean arrival %6.1f ps" $interface $clock [llength $means] \
        [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]
}

close $table
puts "Wrote $table_file"
