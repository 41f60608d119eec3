# Block views of one corner

set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set spef $views/${design}_$corner.spef

# Read the corner's libraries, the layout and its parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $spef

switch -- $step {
    constraints {
        # Resolve the mode's constraints against this corner's tree
        # The functional SDC leaves scan_en open only for the flow's hold repair, so the
        # view holds it at 0 like sign-off does.
        set mode $::env(VIEWS_MODE)
        unset -nocomplain ::env(SCAN_ENABLE_FREE)
        set ::clock_tree_built 1
        read_sdc $::env(VIEWS_SDC)
        set_propagated_clock [all_clocks]
        write_sdc -digits 4 $views/${design}_${mode}_$corner.sdc
        puts "Views: wrote $views/${design}_${mode}_$corner.sdc from $::env(VIEWS_SDC)"
    }
    model {
        # Drop the input driving cells from the model's constraints
        # The timing model would otherwise count the clock port's driver into every
        # arc, and a top level would read hold from this block about 25 ps too good.
        set input [open $views/${design}_func_$corner.sdc]
        set model_sdc $::env(RESULTS_DIR)/7_views_func_$corner.sdc
        set output [open $model_sdc w]
        set dropped 0
        foreach line [split [read $input] \n] {
            if {[string match set_driving_cell* $line]} {
                incr dropped
                continue
            }
            puts $output $line
        }
        close $input
        close $output
        if {!$dropped} { utl::error FLW 941 "No set_driving_cell line found in the $corner constraints" }
        puts "Views: $dropped set_driving_cell lines left out of $model_sdc"
        read_sdc $model_sdc

        # Keep the source latency out, since the model carries the tree's own
        set_clock_latency -source 0 [all_clocks]

        write_timing_model -corner [lindex $::env(CORNERS) 0] -library_name ${design}_$corner $views/${design}_$corner.lib
        puts "Views: wrote $views/${design}_$corner.lib"

        # Write the abstract once, in the slow corner's session
        if {$corner eq $::env(ABSTRACT_CORNER)} {
            write_abstract_lef -bloat_occupied_layers $views/$design.lef
            puts "Views: wrote $views/$design.lef"
        }
    }
    default { utl::error FLW 942 "Unknown views step $step" }
}
