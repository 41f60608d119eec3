# Spare cell test on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

proc tap_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            lappend places [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    lsort $places
}

# Take the fill out, as the ECO does before its own cells are legalized
set taps_before [tap_places]
remove_fillers
puts "Spares test: fill removed, [llength [$block getInsts]] instances, [llength $taps_before] taps"

source $::env(ECO_SPARES_TCL)

# Check the placement of the whole block
check_placement -verbose
puts "Spares test: check_placement found no fault"

# Count the clusters and cells and check their marks
set flops 0
set cells 0
set unmarked 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    incr cells
    if {[string match *_flop [$inst getName]]} {
        incr flops
    }
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
        incr unmarked
    }
}
set report [open $::env(SPARE_REPORT)]
set listed [llength [lsearch -all -regexp [split [read $report] \n] {^spare_}]]
close $report
puts "Spares test: $flops clusters in the database, $listed in the report, $cells spare cells"
if {$flops == 0 || $flops != $listed || $cells != 12 * $flops} {
    utl::error FLW 991 "Spares test: the database holds $flops clusters and $cells cells, the report lists $listed"
}
if {$unmarked > 0} {
    utl::error FLW 992 "Spares test: $unmarked spare cells are not dont_touch and FIRM"
}

# Check that no tap moved
if {[tap_places] ne $taps_before} {
    utl::error FLW 993 "Spares test: the taps differ from the start"
}
puts "Spares test: [llength $taps_before] taps in their places"

# Write the database, DEF and netlist
write_db $::env(RESULTS_DIR)/6_spares.odb
write_def $::env(RESULTS_DIR)/6_spares.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS_DIR)/6_spares.v
puts "Spares test: wrote 6_spares.odb, 6_spares.def and 6_spares.v"
puts "SPARES TEST PASS"
