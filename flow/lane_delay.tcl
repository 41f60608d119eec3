# ADC lane delay

# The capture flops of each ADC hang on one branch of its clock tree, some
# 110 ps below the clock pin at SS, while a lane reaches its flops through a
# single buffer. Delay every lane by the same chain, so that data and clock
# arrive at the capture flops within the 40 ps of the lane budget.
set block [ord::get_db_block]

# Find the rising- and falling-edge capture flop of every lane
array set capture {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_capture_([ab])\.u_write\.(?:rise|fall)_sample\[(\d+)\]} $name -> carrier bit]} {
        lappend capture(adc_${carrier}_data\[$bit\]) $inst
    }
}

set lanes 0
set inserted 0
foreach port [get_ports {adc_a_data[*] adc_b_data[*]}] {
    set port_name [get_name $port]
    if {![info exists capture($port_name)] || [llength $capture($port_name)] != 2} {
        utl::error FLW 932 "Lane $port_name has no pair of capture flops"
    }
    set pins [lmap inst $capture($port_name) { get_pins "[$inst getName]/D" }]

    # put the chain in front of both flops, the last cell nearest them
    set stage 0
    foreach cell $::env(LANE_DELAY_CELLS) {
        set name "lane_delay_[string map {[ _ ] {}} $port_name]_$stage"
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
            -buffer_name $name -net_name $name]
        set_dont_touch $buffer
        incr stage
        incr inserted
    }
    incr lanes
}
puts "Lane delay: $inserted cells on $lanes lanes ($::env(LANE_DELAY_CELLS))"
if {$lanes != 32} {
    utl::error FLW 933 "Expected 32 ADC lanes, found $lanes"
}

# Trim each lane to its capture flops
# The trees of the two ADC clocks differ by up to 20 ps at their capture flops, so the
# same chain on every lane left ADC B's lanes up to 43.7 ps from their clock (run S6). Each
# lane gets one more cell, the one that brings both of its flops closest to their clock.
estimate_parasitics -placement

proc first_arrival {net transition} {
    set times {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set time [get_property $pin arrival_max_$transition]
        if {$time ne "" && $time ne "INF" && $time ne "-INF"} { lappend times $time }
    }
    if {![llength $times]} { utl::error FLW 934 "No arrival on [get_name $net]" }
    tcl::mathfunc::min {*}$times
}

# Return the worst clock-to-data mismatch of a lane's flops, in ps
proc lane_mismatch {port flops clock} {
    set data_entry [first_arrival [get_nets -of_objects $port] rise]
    set worst 0.0
    foreach flop $flops {
        set edge [expr {[string match *DFFL* [[$flop getMaster] getName]] || [string match SDFL* [[$flop getMaster] getName]] ? "fall" : "rise"}]
        set clock_entry [first_arrival [get_nets -of_objects [get_ports $clock]] $edge]
        set data [expr {[get_property [get_pins "[$flop getName]/D"] arrival_max_rise] - $data_entry}]
        set clock_pin [get_pins -of_objects [get_cells [$flop getName]] -filter "is_register_clock==1"]
        set clock_delay [expr {[get_property $clock_pin arrival_max_$edge] - $clock_entry}]
        set mismatch [expr {$data - $clock_delay}]
        if {abs($mismatch) > abs($worst)} { set worst $mismatch }
    }
    return $worst
}

# Aim the estimate below zero
# The routed layout reads each lane's mismatch 24 to 46 ps above this placement
# estimate at SS and 12 ps below to 4 ps above it at FF (run S7), so a lane
# estimated at zero sits near the budget's edge at SS. The target centres the
# routed SS and FF figures within the budget.
set target $::env(LANE_TRIM_TARGET_PS)

set trimmed 0
foreach port [get_ports {adc_a_data[*] adc_b_data[*]}] {
    set port_name [get_name $port]
    regexp {^(adc_[ab])_data} $port_name -> carrier
    set pins [lmap inst $capture($port_name) { get_pins "[$inst getName]/D" }]
    set name "lane_trim_[string map {[ _ ] {}} $port_name]"
    set cells $::env(LANE_TRIM_CELLS)
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pins -load_pins_on_diff_nets \
        -buffer_name $name -net_name $name]
    set trim [[ord::get_db_block] findInst [get_name $buffer]]
    set best ""
    set best_mismatch ""
    foreach cell $cells {
        $trim swapMaster [[ord::get_db] findMaster $cell]
        set mismatch [lane_mismatch $port $capture($port_name) ${carrier}_clk]
        if {$best eq "" || abs($mismatch - $target) < abs($best_mismatch - $target)} {
            set best $cell
            set best_mismatch $mismatch
        }
    }
    $trim swapMaster [[ord::get_db] findMaster $best]
    set_dont_touch $buffer
    puts [format "Lane trim %s: %s, mismatch %.1f ps at SS against a target of %.1f ps" \
        $port_name $best $best_mismatch $target]
    incr trimmed
}
if {$trimmed != 32} {
    utl::error FLW 935 "Trimmed $trimmed lanes, not 32"
}

# Keep repair off the lanes' nets
# The setup repair after the trees put a buffer between a trim cell and its capture flops in
# run SG1, which the routed lane trim cannot time. Every net of each lane's chain is barred.
if {[info exists ::env(LANE_NETS_DONT_TOUCH)] && $::env(LANE_NETS_DONT_TOUCH)} {
    set barred 0
    foreach inst [$block getInsts] {
        if {[string match lane_delay_* [$inst getName]] || [string match lane_trim_* [$inst getName]]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    [$term getNet] setDoNotTouch 1
                    incr barred
                }
            }
        }
    }
    puts "Lane nets: $barred barred from repair"
    if {$barred != 32 * ([llength $::env(LANE_DELAY_CELLS)] + 1)} {
        utl::error FLW 936 "Barred $barred lane nets, not [expr {32 * ([llength $::env(LANE_DELAY_CELLS)] + 1)}]"
    }
}
