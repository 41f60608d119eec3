# Port register clock arrivals

source [file dirname [info script]]/measure_load.tcl
set mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
set table_file $out_dir/interface_${mode}_$corner.csv
file delete $table_file
load_timing

# Interfaces of each mode: name, clock, inputs, outputs
switch -- $mode {
    func {
        set interfaces {
            "ADC A lanes"    adc_a_clk {adc_a_data[*]} {}
            "ADC B lanes"    adc_b_clk {adc_b_data[*]} {}
            configuration    core_clk {cfg_valid cfg_data[*]} {cfg_ready}
            status           core_clk {sts_ready} {sts_valid sts_data[*]}
            "soft bits"      core_clk {} {soft_valid soft_data[*]}
            "memory bus in"  bus_clk {mbus_in[*]} {}
            "memory bus out" bus_clk {} {mbus_out[*]}
            "scan chain 0"   adc_a_clk {scan_in[0]} {scan_out[0]}
            "scan chain 1"   adc_b_clk {scan_in[1]} {scan_out[1]}
            "scan chain 2"   bus_clk {scan_in[2]} {scan_out[2]}
            "scan chains 3 to 15" core_clk {scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
                {scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
        }
    }
    shift {
        set shift_inputs {adc_a_rst_n adc_a_data[*] adc_b_rst_n adc_b_data[*] core_rst_n cfg_valid cfg_data[*]
            sts_ready bus_rst_n mbus_in[*] test_mode scan_en scan_in[*]}
        set interfaces [list "scan shift" scan_clk $shift_inputs [lmap port [all_outputs] { get_name $port }]]
    }
    default { measure_fail "mode $mode is neither func nor shift" }
}

set table [open_table $table_file {mode corner interface clock pin edge early_ps late_ps} [list [clock_periods]]]

foreach {interface clock port_inputs port_outputs} $interfaces {
    # Map each register of the clock to its clock pin and active edge
    set clock_pins {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [list $pin $edge]
        }
    }

    # Collect the registers next to the ports
    set registers {}
    if {[llength $port_inputs]} {
        foreach pin [get_fanout -from [get_ports $port_inputs] -endpoints_only] {
            set cell [get_cells -of_objects $pin]
            if {![llength $cell]} continue
            dict set registers [get_full_name $cell] 1
        }
    }
    if {[llength $port_outputs]} {
        foreach pin [get_fanin -to [get_ports $port_outputs] -startpoints_only] {
            if {[get_property $pin is_register_clock]} {
                dict set registers [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }

    # Skip what the clock does not reach in this mode, such as the scan shift gates
    set means {}
    set skipped 0
    foreach register [lsort [dict keys $registers]] {
        if {![dict exists $clock_pins $register]} {
            if {$mode eq "shift"} { incr skipped; continue }
            measure_fail "$register sits at the $interface ports but is not a register of $clock"
        }
        lassign [dict get $clock_pins $register] pin edge
        lassign [register_latency $pin $clock $edge] early late
        lappend means [expr {($early + $late) / 2}]
        puts $table [join [list $mode $corner $interface $clock [get_full_name $pin] $edge \
            [format_ps $early] [format_ps $late]] ,]
    }
    if {![llength $means]} { measure_fail "no register found at the $interface ports" }
    puts [format "%-20s %-9s %4d registers, mean arrival %6.1f ps%s" $interface $clock [llength $means] \
        [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] [expr {$skipped ? ", $skipped endpoints not on $clock" : ""}]]
}
close $table
puts "Wrote $table_file"

# Write the constraints as read, for the port budgets
set sdc_copy $out_dir/interface_${mode}_$corner.sdc
write_sdc -digits 2 $sdc_copy
puts "Wrote $sdc_copy"

# Write the pin shapes once, from the functional session at SS
if {$mode eq "func" && $corner eq "ss"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins_file $out_dir/interface_pins.csv
    set pins [open_table $pins_file {port direction layer x_um y_um die_width_um die_height_um}]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    foreach bterm [$block getBTerms] {
        set direction [string tolower [$bterm getIoType]]
        if {[$bterm getSigType] in {POWER GROUND}} { set direction supply }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
                set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
                puts $pins [join [list [$bterm getName] $direction \
                    [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y] $width $height] ,]
            }
        }
    }
    close $pins
    puts "Wrote $pins_file"
}
