# Lane trim swaps on a copy of a layout

read_db $::env(LANE_TRIM_APPLY_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Read the swap list
set path $::env(LANE_TRIM_SWAPS)
if {![file readable $path]} { utl::error FLW 1031 "Cannot read $path" }
set channel [open $path]
set swaps {}
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 2} { utl::error FLW 1032 "$path: not an instance and a master: $line" }
    lassign $line name cell
    set inst [$block findInst $name]
    set master [$db findMaster $cell]
    if {$inst eq "NULL"} { utl::error FLW 1033 "$path: no instance $name" }
    if {$master eq "NULL"} { utl::error FLW 1034 "$path: no master $cell" }
    lappend swaps [list $inst $master]
}
close $channel

# Note where every cell stands, to count what legalization moves
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# Swap the masters, keeping each cell's dont-touch
# A swap that changes the outline can overlap a neighbour, so the fillers come out first and
# the rows are legalized and filled again. With LANE_TRIM_REROUTE the nets of every resized
# cell are routed again, since their pins move, and the copy is extracted afresh.
set reroute [expr {[info exists ::env(LANE_TRIM_REROUTE)] && $::env(LANE_TRIM_REROUTE)}]
set resized {}
foreach swap $swaps {
    lassign $swap inst master
    if {[$master getWidth] != [[$inst getMaster] getWidth]} { lappend resized $inst }
}
if {[llength $resized]} {
    remove_fillers
}
if {$reroute} {
    source $::env(PLATFORM_DIR)/fastroute.tcl
    global_route -start_incremental
}
foreach swap $swaps {
    lassign $swap inst master
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $dont_touch
}
if {[llength $resized]} {
    detailed_placement
}
if {$reroute} {
    global_route -end_incremental
    set nets {}
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    # Route every port net again too, as the routed ECO does
    # An incremental detailed route left an open on adc_b_clk at the die's edge (run T3).
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Lane trim apply: [dict size $nets] nets of resized cells and ports to route again"
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(LANE_TRIM_APPLY_OUT).drc.rpt -verbose 1
}
if {[llength $resized]} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

# Count the moved cells and write the copy
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
        if {![[$inst getMaster] isFiller]} { lappend moved $name }
    }
}
write_db $::env(LANE_TRIM_APPLY_OUT)
puts "Lane trim apply: [llength $swaps] swaps, [llength $resized] of another width, [llength $moved] cells moved\
    by legalization, wrote $::env(LANE_TRIM_APPLY_OUT)"
foreach name [lsort $moved] { puts "  moved $name" }

# Extract the rerouted copy as the final report does
if {$reroute} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(LANE_TRIM_APPLY_SPEF)
    puts "Lane trim apply: wrote $::env(LANE_TRIM_APPLY_SPEF)"
}
