# Shift-mode hold repair after the clock trees

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again with the tree built, so port budgets count from
# the mean clock arrival at the registers, as in mode func
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/4_shift.sdc
set_propagated_clock [all_clocks]

# Leave the port paths to the routed ECO
# Against estimated parasitics the mbus_in paths of mode shift read up to 9 ps short, and
# repairing them here put over 2,000 buffers at the bus edge. Only register paths are
# repaired here, and flow/eco_shift.tcl mends the few port paths that the routed layout misses.
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

proc print_hold {label} {
    foreach corner $::env(CORNERS) {
        puts [format "Shift hold %s %s: setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] \
            [total_negative_slack -min -scene $corner]]
    }
}
print_hold start

# Repair hold in shift mode where it misses the margin
# Paths between the ADC and core domains are asynchronous in mode func, so no repair of
# that mode times them. In shift mode every domain runs on scan_clk, and these paths see
# the full difference of the two trees' insertion delays.
set margin $::env(SHIFT_HOLD_MARGIN)
if {[worst_slack -min] >= $margin} {
    puts "Shift hold: met with $margin ps margin, nothing to change"
} else {
    report_checks -path_delay min -group_path_count 5 -format end
    repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning -verbose {*}$::env(SHIFT_HOLD_REPAIR_ARGS)
    detailed_placement
    check_placement
    estimate_parasitics -placement
    print_hold end
}

# Write the clock tree stage's database again, which the global route reads
write_db $::env(RESULTS_DIR)/4_cts.odb
puts "Shift hold: wrote 4_cts.odb"
