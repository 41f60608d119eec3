# Routed hold ECO of mode shift

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

# Read the endpoints that OpenROAD found under the margin
set list $::env(RESULTS_DIR)/5_5_eco_shift_endpoints.txt
if {![file exists $list]} {
    utl::error FLW 961 "$list is missing: run flow/eco_shift_select.tcl first"
}
set endpoints {}
set handle [open $list]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> pin slack]} {
        lappend endpoints $pin $slack
    } elseif {[string trim $line] ne ""} {
        utl::error FLW 964 "Unreadable line in $list: $line"
    }
}
close $handle
set held [expr {[info exists ::env(ECO_HELD_NETS)] && $::env(ECO_HELD_NETS)}]
if {$held} {
    source $::env(ECO_HELD_TCL)
    held_snapshot
}
if {![llength $endpoints]} {
    puts "Shift ECO: no shift-mode hold endpoint under $::env(SHIFT_ECO_HOLD_MARGIN) ps, nothing to change"
    if {$held} {
        held_write $::env(HELD_STEM)
    }
    exit
}

# Put hold cells in front of each endpoint
# One cell covers a few ps. Where SHIFT_ECO_CELL_DELAY_PS is set, an endpoint takes one cell
# for each such step that it lacks of the margin.
remove_fillers
global_route -start_incremental
set added 0
foreach {pin slack} $endpoints {
    set cells 1
    if {$::env(SHIFT_ECO_CELL_DELAY_PS) > 0} {
        set cells [expr {max(1, int(ceil(($::env(SHIFT_ECO_HOLD_MARGIN) - $slack) / $::env(SHIFT_ECO_CELL_DELAY_PS))))}]
    }
    for {set cell 0} {$cell < $cells} {incr cell} {
        set name "shift_hold_$added"
        insert_buffer -buffer_cell $::env(SHIFT_ECO_HOLD_CELL) -load_pins [get_pins $pin] \
            -buffer_name $name -net_name $name
        incr added
    }
}
puts "Shift ECO: $added hold cells ($::env(SHIFT_ECO_HOLD_CELL)) in front of the listed endpoints"

# Hand the patched layout to the held-net route
if {$held} {
    held_legalize
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    held_write $::env(HELD_STEM)
    exit
}
detailed_placement
global_route -end_incremental

# Route every signal net again on the incremental guides
# The router's incremental detailed route left opens on port nets that the ECO
# never touched, at the die's edges, also after their wires were routed again
# (run L4), so every signal wire is routed afresh.
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "Shift ECO: $rerouted signal nets routed again"
set drc_report $::env(REPORTS_DIR)/5_6_eco_shift_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set handle [open $drc_report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$markers} {
    utl::error FLW 963 "Shift ECO: detailed route left $markers violations ($drc_report)"
}

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database in place of the func ECO's
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
puts "Shift ECO: wrote 5_4_eco.odb and 5_4_eco.def"
