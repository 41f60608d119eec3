# Routed database of the metal-only ECO, from the spliced DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_SPLICED_DEF)

# Keep the spares and their ties as the start layout has them
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch true
    }
}
write_db $::env(RESULTS_DIR)/5_route.odb
