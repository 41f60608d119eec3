# Shift-mode hold endpoints of the ECO's layout

# Time mode shift at FF in OpenROAD, as sign-off does
# The router's timer read the port paths of mode shift about 10 ps worse than
# sign-off on the same layout and parasitics (run L4), and a repair on its
# figures added 580 hold buffers that did not route clean, so OpenROAD picks
# the endpoints and the router only adds their cells.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/5_4_eco.def
read_spef $::env(RESULTS_DIR)/5_4_eco_signoff.spef

unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/4_shift.sdc
set_propagated_clock [all_clocks]

# List every endpoint under the margin, with its slack in ps
set margin $::env(SHIFT_ECO_HOLD_MARGIN)
set list $::env(RESULTS_DIR)/5_5_eco_shift_endpoints.txt
set output [open $list w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $output [format "%s %.2f" $pin $slack]
    incr count
}
close $output
puts [format "Shift ECO endpoints: worst hold %.2f ps, %d endpoints under %s ps, listed in %s" \
    [worst_slack -min] $count $margin $list]
