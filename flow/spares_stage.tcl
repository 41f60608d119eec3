# Spare cells of the full flow

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Place the clusters on free sites and write the clock tree stage's database again
if {$::env(FLOW_SPARES)} {
    source $::env(ECO_SPARES_TCL)
    write_db $::env(RESULTS_DIR)/4_cts.odb
    puts "Spares: wrote 4_cts.odb"
} else {
    puts "Spares: none in this release's flow"
}
