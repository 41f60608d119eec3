# Block views of one corner

set step $::env(VIEWS_STEP)
set view_corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set spef $views/${design}_$view_corner.spef

# The constraints and timing models of a speed grade go into a folder of their own, named
# after the grade, and carry it in their names. The layout's views serve every grade.
set grade $::env(SPEED_GRADE)
set grade_views $views/$grade

# Extract the parasitics in OpenROAD, from the final DEF
# The router's own extraction gave setup up to 4.7 ps worse than sign-off's on the same
# layout, so this step runs in OpenROAD, whose extraction sign-off also uses.
if {$step eq "parasitics"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $::env(RESULTS_DIR)/6_final.def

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
    if {!$vias} { utl::error FLW 944 "No via resistance found in the platform's setRC.tcl" }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    puts "Views: wrote $spef with $vias via resistances"
    exit
}

# Resolve a mode's constraints against this corner's tree, in OpenROAD from the final DEF
# The router's timer picked other reference registers for the mean clock arrival than
# sign-off's, which moved the slack by up to 1.1 ps. The functional SDC leaves scan_en
# open only for the flow's hold repair, so the view holds it at 0 like sign-off does.
if {$step eq "constraints"} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $::env(RESULTS_DIR)/6_final.def
    read_spef $spef

    set mode $::env(VIEWS_MODE)
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $grade_views/${design}_${grade}_${mode}_$view_corner.sdc
    puts "Views: wrote $grade_views/${design}_${grade}_${mode}_$view_corner.sdc from $::env(VIEWS_SDC) at grade $grade"
    exit
}

# Read the corner's libraries, the layout and its parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $spef

switch -- $step {
    model {
        # Drop the input driving cells from the model's constraints
        # The timing model would otherwise count the clock port's driver into every
        # arc, and a top level would read hold from this block about 25 ps too good.
        set input [open $grade_views/${design}_${grade}_func_$view_corner.sdc]
        set model_sdc $::env(RESULTS_DIR)/7_views_${grade}_func_$view_corner.sdc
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
        if {!$dropped} { utl::error FLW 941 "No set_driving_cell line found in the $view_corner constraints" }
        puts "Views: $dropped set_driving_cell lines left out of $model_sdc"
        read_sdc $model_sdc

        # Keep the source latency out, since the model carries the tree's own
        set_clock_latency -source 0 [all_clocks]

        set library $grade_views/${design}_${grade}_$view_corner.lib
        write_timing_model -corner [lindex $::env(CORNERS) 0] -library_name ${design}_${grade}_$view_corner $library
        puts "Views: wrote $library"

        # Write the abstract once, in the slow corner's session
        if {$view_corner eq $::env(ABSTRACT_CORNER)} {
            set abstract $::env(RESULTS_DIR)/7_views_abstract.lef
            write_abstract_lef -bloat_occupied_layers $abstract

            # Open M9 again over the block
            # The bloated abstract also blocks M9, whose only shapes are the VDD and VSS straps,
            # and a top level could then not reach the supply pins. M1 to M8 stay closed.
            set input [open $abstract]
            set output [open $views/$design.lef w]
            set in_obstruction 0
            set skipping 0
            set opened 0
            foreach line [split [string trimright [read $input] \n] \n] {
                if {[string trim $line] eq "OBS"} { set in_obstruction 1 }
                if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
                    set skipping [expr {$layer eq $::env(VIEWS_SUPPLY_LAYER)}]
                    incr opened $skipping
                }
                if {$in_obstruction && [string trim $line] eq "END"} { set in_obstruction 0; set skipping 0 }
                if {!$skipping} { puts $output $line }
            }
            close $input
            close $output
            if {$opened != 1} { utl::error FLW 943 "Expected one $::env(VIEWS_SUPPLY_LAYER) obstruction in the abstract, found $opened" }
            puts "Views: wrote $views/$design.lef"
        }
    }
    default { utl::error FLW 942 "Unknown views step $step" }
}
