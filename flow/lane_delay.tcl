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
