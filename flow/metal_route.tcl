# Routing of the nets that the metal-only ECO changes, with every other net held

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_SCRATCH_DEF)
set_thread_count $::env(NUM_CORES)

# Route on the layers that the ECO may change; every other net is a special net here
set_routing_layers -signal $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(METAL_BOTTOM_LAYER) -top_routing_layer $::env(METAL_TOP_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_3_metal_route_drc.rpt -verbose 1

# Stop on any rule fault left around the new wires
set faults 0
if {[file exists $::env(REPORTS_DIR)/5_3_metal_route_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/5_3_metal_route_drc.rpt]
    set faults [regexp -all -line {^violation type} [read $report]]
    close $report
}
if {$faults > 0} {
    utl::error FLW 967 "Metal ECO: the router left $faults rule faults"
}
write_def $::env(RESULTS_DIR)/5_3_routed.def
