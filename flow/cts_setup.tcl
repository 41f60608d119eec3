# Mode func setup repair after the shift hold repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc print_setup {label} {
    foreach corner $::env(CORNERS) {
        puts [format "Func setup %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner]]
    }
}
print_setup start

# Repair the setup that the shift hold buffers took
# A hold buffer at a core read register's D pin also delays the core_clk paths into it.
# Buffers stay in, so the shift hold repair is kept. This session has no don't-use
# list of its own, and without one the repair gave 3,311 scan flops LVT or SLVT in
# run S10: here scan flops may be sized and may go to LVT, never to SLVT.
set_dont_use [concat [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*] $::env(CTS_DONT_USE_FLOPS)]
# Where the flow pads no hold endpoint, the repair also keeps its hold cells to the margin.
set hold_args {}
if {$::env(HOLD_REPAIR_MISSED_ONLY)} {
    set hold_args [list -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)]
}
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose {*}$hold_args
    detailed_placement
    check_placement
    estimate_parasitics -placement
    print_setup end
} else {
    puts "Func setup: met, nothing to change"
}

write_db $::env(RESULTS_DIR)/4_cts.odb
puts "Func setup: wrote 4_cts.odb"
