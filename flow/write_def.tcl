# Placed design as DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_ODB) $::env(DEF_SDC)
write_def $::env(RESULTS_DIR)/$::env(DEF_NAME).def
puts "Wrote $::env(RESULTS_DIR)/$::env(DEF_NAME).def"
