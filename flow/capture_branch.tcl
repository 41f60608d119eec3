# ADC capture branch

# The tree builder clusters sinks by place, so each ADC's 64 capture flops in
# their column end up under three branches. Move their leaf buffers onto one
# new branch of the same depth below the clock mux, so that every lane's
# capture flops share the clock path as far as their leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the clock nets above a net, up to the first one that no buffer drives
proc nets_above {net} {
    set nets {}
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_tree_cell [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

# Remove buffers left without loads, from the leaves up
proc remove_unloaded {names} {
    set removed 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        puts "Capture branch: removed [$inst getName] on [$net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

foreach unit {u_capture_a u_capture_b} {
    set leaf_buffers [dict create]
    set flops 0
    foreach inst [$block getInsts] {
        if {![regexp "^$unit\\.u_write\\.(rise_sample|fall_sample|write_word)" [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        incr flops
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            utl::error FLW 951 "Capture flop [$inst getName] has no leaf buffer"
        }
        dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
    }
    if {$flops != 64} {
        utl::error FLW 952 "Expected 64 capture flops in $unit, found $flops"
    }

    # Find the branches above the leaves and the net below the mux
    set above [dict create]
    set roots {}
    set depths {}
    foreach leaf [dict values $leaf_buffers] {
        set nets [nets_above [[$leaf findITerm Y] getNet]]
        set level 0
        foreach above_net [lrange $nets 0 end-1] {
            dict lappend above $level [$above_net getName]
            incr level
        }
        lappend roots [[lindex $nets end] getName]
        lappend depths [llength $nets]
    }
    if {[llength [lsort -unique $roots]] != 1} {
        utl::error FLW 953 "Leaves of $unit meet no common net below the mux: [lsort -unique $roots]"
    }
    set root [$block findNet [lindex $roots 0]]
    set depth [tcl::mathfunc::max {*}$depths]
    set branches [lsort -unique [lmap leaf [dict values $leaf_buffers] { [[$leaf findITerm A] getNet] getName }]]
    puts "Capture branch $unit: [dict size $leaf_buffers] leaves under [llength $branches] branches, $depth buffers from [$root getName]"
    if {[llength $branches] == 1} {
        continue
    }

    # Place the new branch at the leaves' centre, one buffer for each level above them
    set x_sum 0.0
    set y_sum 0.0
    foreach leaf [dict values $leaf_buffers] {
        lassign [centre_of $leaf] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set x [expr {round($x_sum / [dict size $leaf_buffers])}]
    set y [expr {round($y_sum / [dict size $leaf_buffers])}]
    set master [[[[$block findNet [lindex $branches 0]] getFirstOutput] getInst] getMaster]
    set net $root
    for {set level 1} {$level < $depth} {incr level} {
        set buffer [odb::dbInst_create $block $master ${unit}_branch_$level]
        set output [odb::dbNet_create $block ${unit}_branch_clock_$level]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    foreach leaf [dict values $leaf_buffers] {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $net
    }
    set removed 0
    foreach level [lsort -integer [dict keys $above]] {
        incr removed [remove_unloaded [lsort -unique [dict get $above $level]]]
    }
    puts [format "Capture branch %s: %d leaves moved to %s (%s) at %.2f %.2f, %d old buffers removed" $unit \
        [dict size $leaf_buffers] [$net getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $removed]
}
global_connect
estimate_parasitics -placement
