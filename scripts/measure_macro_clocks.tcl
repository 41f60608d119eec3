# SRAM clock lead, slew and hold

source [file dirname [info script]]/measure_load.tcl
set table_file $out_dir/macro_clocks_$corner.csv
file delete $table_file
load_timing

set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : ""}]
set pattern [expr {[info exists ::env(MACRO_CLOCK_INSTANCES)] ? $::env(MACRO_CLOCK_INSTANCES) : "*"}]
puts "Macros matching $pattern, grade $grade"

# Return the core_clk arrival at a pin in ps, midway between early and late, as the flow places the gates
proc clock_arrival {pin} {
    set found [pin_arrivals $pin]
    if {![dict exists $found {core_clk rise rise}]} {
        measure_fail "no rising core_clk arrival at [get_full_name $pin]"
    }
    lassign [dict get $found {core_clk rise rise}] early late
    expr {($early + $late) / 2}
}

# Return the worst slew at a pin in ps
proc pin_slew {pin} {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { measure_fail "no slew at [get_full_name $pin]" }
    return $slew
}

# Return the clock gate that drives a macro clock pin through buffers
proc clock_gate {pin} {
    set net [get_nets -of_objects $pin]
    for {set level 0} {$level < 4} {incr level} {
        set drivers [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} { measure_fail "[get_full_name $pin] has no single driver [get_full_name $net]" }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} { return $cell }
        if {![string match BUF* $master]} { break }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    measure_fail "no clock gate drives [get_full_name $pin] through buffers"
}

# Return the mean clock arrival and the count of the registers that launch into a macro
# The launching registers are taken as the clock tree stage takes them: every DFF or SDF
# start point in the fan-in of any macro input pin, for each of the macro's clock pins alike.
proc launch_mean {macro} {
    set inputs [get_pins -of_objects $macro -filter "direction==input"]
    set total 0.0
    set count 0
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[get_full_name $cell] eq "" || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        set total [expr {$total + [clock_arrival [get_pins [get_full_name $cell]/CLK]]}]
        incr count
    }
    if {$count == 0} { measure_fail "no register launches into [get_full_name $macro]" }
    list [expr {$total / $count}] $count
}

# Return the worst hold slack and the pin count of the macro inputs checked against each clock pin
proc macro_hold {macro clock_pins} {
    set data_pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
        if {[get_full_name $pin] ni $clock_pins} { lappend data_pins $pin }
    }
    set worst {}
    foreach end [find_timing_paths -to $data_pins -path_delay min -group_path_count [llength $data_pins] \
        -endpoint_path_count 1] {
        set clock_pin [get_full_name [get_property $end endpoint_clock_pin]]
        set slack [get_property $end slack]
        if {[dict exists $worst $clock_pin]} {
            lassign [dict get $worst $clock_pin] least count
            dict set worst $clock_pin [list [expr {min($least, $slack)}] [incr count]]
        } else {
            dict set worst $clock_pin [list $slack 1]
        }
    }
    return $worst
}

set table [open_table $table_file {corner grade macro pin gate macro_arrival_ps launch_mean_ps registers lead_ps \
    macro_slew_ps gate_slew_ps hold_slack_ps hold_pins}]

# Measure every clock pin of every macro
set macros 0
set rows 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $name]} continue
    set macro [get_cells [$inst getName]]
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
            lappend clock_pins [get_full_name [get_pins [$inst getName]/$pin_name]]
        }
    }
    if {![llength $clock_pins]} { measure_fail "$name has no connected clock pin" }
    lassign [launch_mean $macro] mean registers
    set hold [macro_hold $macro $clock_pins]
    incr macros

    foreach clock_pin $clock_pins {
        set pin [get_pins $clock_pin]
        set pin_name [get_property $pin lib_pin_name]
        set gate [clock_gate $pin]
        set gate_pin [get_pins [get_full_name $gate]/CLK]
        set arrival [clock_arrival $pin]
        set lead [expr {$mean - $arrival}]
        set macro_slew [pin_slew $pin]
        set gate_slew [pin_slew $gate_pin]
        if {![dict exists $hold $clock_pin]} { measure_fail "no hold check into $name against $pin_name" }
        lassign [dict get $hold $clock_pin] hold_slack hold_pins

        puts [format "  %-52s %-4s arrival %6.1f mean %6.1f (%4d registers) lead %6.1f slew %5.1f gate %5.1f hold %6.1f ps (%d pins)" \
            $name $pin_name $arrival $mean $registers $lead $macro_slew $gate_slew $hold_slack $hold_pins]
        puts $table [join [list $corner $grade $name $pin_name [string map {\\ {}} [get_full_name $gate]] \
            {*}[lmap value [list $arrival $mean] { format_ps $value }] $registers \
            {*}[lmap value [list $lead $macro_slew $gate_slew $hold_slack] { format_ps $value }] $hold_pins] ,]
        incr rows
    }
}
if {!$macros} { measure_fail "no macro matches $pattern" }

close $table
puts "Measured $rows clock pins of $macros macros at [string toupper $corner]"
puts "Wrote $table_file"
