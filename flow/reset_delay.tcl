# Reset bypass delay

# In shift mode each reset pin reaches its domain's first delay flop through
# the test-mode bypass with no input delay, and that flop's scan_clk edge came
# 22 to 30 ps late for hold at every corner. One hold buffer in front of each
# delay flop's data pin cures it; in functional mode the path starts at the
# synchronizer, with most of a period to spare.
set block [ord::get_db_block]
set count 0
foreach domain {core adc_a adc_b bus} {
    set pins {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match "u_${domain}_reset.delay1*" $name]} {
            lappend pins [get_pins "[$inst getName]/D"]
        }
    }
    if {[llength $pins] != 1} {
        utl::error FLW 941 "Reset synchronizer of $domain has [llength $pins] first delay flops, not 1"
    }
    set buffer [insert_buffer -buffer_cell $::env(RESET_DELAY_CELL) -load_pins $pins \
        -buffer_name reset_delay_$domain -net_name reset_delay_$domain]
    set_dont_touch $buffer
    incr count
}
puts "Reset delay: $count cells ($::env(RESET_DELAY_CELL))"
