# Sign-off parasitics of the ECO's layout

# Extract in OpenROAD from the ECO's DEF
# The shift ECO picks its endpoints in OpenROAD, which sign-off also uses for
# extraction and timing.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/5_4_eco.def

# Give the cut layers the platform's via resistance, in ohms
set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rules] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $rules
if {!$vias} { utl::error FLW 962 "No via resistance found in the platform's setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_signoff.spef
puts "ECO parasitics: wrote 5_4_eco_signoff.spef with $vias via resistances"
