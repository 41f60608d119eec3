# Routing of an ECO's changed nets, with every other net held as special wiring

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(HELD_SCRATCH_DEF)
set_thread_count $::env(NUM_CORES)
set nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        incr nets
    }
}
puts "Held ECO round $::env(HELD_ROUND): $nets nets to route"

# Route the changed nets on the flow's signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
set drc_report $::env(REPORTS_DIR)/$::env(HELD_STEM)_drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 1

# Count the rule faults left around the new wires, which send the make to another round
set faults 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set faults [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set handle [open $::env(RESULTS_DIR)/$::env(HELD_STEM)_faults.txt w]
puts $handle $faults
close $handle
puts "Held ECO round $::env(HELD_ROUND): the router left $faults rule faults"
check_antennas -report_file $::env(REPORTS_DIR)/$::env(HELD_STEM)_antenna.log
write_def $::env(RESULTS_DIR)/$::env(HELD_STEM)_routed.def
