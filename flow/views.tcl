# Block views of one corner

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)

# Drop the input driving cells from the final constraints
# The timing model would otherwise count the clock port's driver into every
# arc, and a top level would read hold from this block about 25 ps too good.
set input [open $::env(RESULTS_DIR)/6_final.sdc]
set output [open $::env(RESULTS_DIR)/6_views.sdc w]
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
puts "Views: $dropped set_driving_cell lines left out of 6_views.sdc"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Keep the source latency out, since the model carries the tree's own
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "Views: wrote $views/$::env(DESIGN_NAME)_$corner.lib"

# Write the abstract once, in the first corner's session
if {$corner eq $::env(ABSTRACT_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    puts "Views: wrote $views/$::env(DESIGN_NAME).lef"
}
