# Trial global route of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CONGESTION_ODB) $::env(CONGESTION_SDC)

# route globally on the signal layers, with the platform's layer adjustments
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report $::env(REPORTS_DIR)/3_congestion.rpt
global_route -congestion_report_file $report -allow_congestion -verbose
puts "Congestion report in $report"
