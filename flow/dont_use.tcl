# Cells kept out of repair

# The post-placement repair step sets no don't-use list of its own, and
# without one it swaps flops to LVT and SLVT, which the plan keeps at RVT.
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup alone where hold waits for the clock trees
# Placement times ideal clocks, where an SRAM pin or a scan input misses hold by the library hold
# and the uncertainty alone, so the flow's placement repair is held to setup.
if {!$::env(PLACE_REPAIR_HOLD)} {
    rename ::repair_timing ::repair_timing_both
    proc ::repair_timing {args} {
        ::repair_timing_both -setup {*}$args
    }
}

# Keep the port buffers that placement put on the ports
if {$::env(KEEP_PORT_BUFFERS)} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in {core_clk adc_a_clk adc_b_clk bus_clk scan_clk}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    puts "Port buffers: $kept kept from repair"
}
