# Functional ECO on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_start.odb 5_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set database [ord::get_db]
set log [open $::env(ECO_LAYOUT_LIST) w]
set rewired {}
set added {}
set removed {}

# Keep the patch's tables apart from the session's names
namespace eval patch {
    source $::env(ECO_PATCH)
}

proc note {line} {
    puts "Functional ECO: $line"
    puts $::log $line
}

proc master_of {name} {
    set master [$::database findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 971 "Functional ECO: no cell $name"
    }
    return $master
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_fixed_kind {inst} {
    set master [[$inst getMaster] getName]
    expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $master]
        || [string match spare_* [$inst getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc load_count {net} {
    expr {[llength [loads_of $net]] + [llength [$net getBTerms]]}
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc touch {net} {
    lappend ::rewired [$net getName]
}

# Resolve a net reference of the patch
proc leaf_net {reference} {
    lassign $reference kind first second
    switch $kind {
        net {
            if {![info exists ::patch_nets($first)]} {
                set net [odb::dbNet_create $::block $first]
                set ::patch_nets($first) $net
                lappend ::new_nets $net
            }
            return $::patch_nets($first)
        }
        leaf {
            set inst [$::block findInst $first]
            if {$inst eq "NULL"} {
                utl::error FLW 972 "Functional ECO: the layout has no instance $first"
            }
            set iterm [$inst findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_leaf_[llength $::new_nets]"]
                lappend ::new_nets $net
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm $first]
            if {$bterm eq "NULL"} {
                utl::error FLW 973 "Functional ECO: the layout has no port $first"
            }
            set net [$bterm getNet]
            set loads [loads_of $net]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
    }
    utl::error FLW 974 "Functional ECO: unreadable reference $reference"
}

# Find the net at the head of the buffers in front of a pin or port
# The head's driver gives way to the new cone, so hold buffers in front of
# the point stay in place.
proc head_net {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL" || [load_count $input] != 1 || [llength [$input getBTerms]]} {
            return $net
        }
        set net $input
    }
}

# Take out the fill cells, recorded so that those not in the way can be put back
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
note "[llength $fillers] fill cells taken out"
global_route -start_incremental

# Old cells, barred from repair and kept in place
set old_insts [$block getInsts]
set old_nets [$block getNets]
foreach inst $old_insts {
    set status([$inst getName]) [$inst getPlacementStatus]
}

# Take each changed point off its old cone
set new_nets {}
set dead_candidates {}
foreach point $patch::eco_points {
    lassign $point kind name pin reference
    if {$kind eq "port"} {
        set bterm [$block findBTerm $pin]
        set net [$bterm getNet]
        set target [head_net $net]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 975 "Functional ECO: the layout has no instance $name"
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {[load_count $net] == 1} {
            set target [head_net $net]
        } else {
            set target [odb::dbNet_create $block "eco_point_[llength $new_nets]"]
            lappend new_nets $target
            $iterm disconnect
            $iterm connect $target
            touch $net
        }
    }
    set driver [driver_of $target]
    if {$driver ne "NULL"} {
        lappend dead_candidates [[$driver getInst] getName]
        $driver disconnect
    }
    touch $target
    if {[lindex $reference 0] eq "net" && ![info exists patch_nets([lindex $reference 1])]} {
        set patch_nets([lindex $reference 1]) $target
    } else {
        # A point that shares its cone output with another gets a buffer of its own
        set buffer [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] "eco_point_buffer_[llength $added]"]
        [$buffer findITerm A] connect [leaf_net $reference]
        [$buffer findITerm Y] connect $target
        lappend added $buffer
    }
    note "point $kind $name $pin: driven from its new cone at net [$target getName]"
}

# Add the new registers as scan flops
set new_registers {}
# The database keeps the brackets of register names escaped, as the netlist gave them.
foreach register $patch::eco_registers {
    lassign $register name master connections
    set inst [odb::dbInst_create $block [master_of $master] [string map {[ \\[ ] \\]} $name]]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [leaf_net $reference]
    }
    lappend added $inst
    lappend new_registers $inst
}

# Add the cone cells
foreach cell $patch::eco_cells {
    lassign $cell name master connections source
    set inst [odb::dbInst_create $block [master_of $master] $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [leaf_net $reference]
    }
    lappend added $inst
}
note "[llength $added] cells added, [llength $new_registers] of them registers"

# Sweep the old cone cells that now drive nothing
set queue $dead_candidates
while {[llength $queue]} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL" || [is_fixed_kind $inst]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            if {[$iterm isInputSignal]} {
                lappend inputs $net
            } else {
                lappend outputs $net
            }
        }
    }
    lappend removed [$inst getName]
    puts $log "removed [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net [concat $inputs $outputs] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        touch $net
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lappend queue [[$driver getInst] getName]
        }
    }
}
note "[llength $removed] old cone cells removed"

# Place each new cell at the mean of the pins that it joins
set added_names [lmap inst $added { $inst getName }]
set core [$block getCoreArea]
foreach inst $added {
    set position([$inst getName]) [list [expr {([$core xMin] + [$core xMax]) / 2}] \
        [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                if {[info exists position([$peer getName])]} {
                    if {$round == 0} {
                        continue
                    }
                    lassign $position([$peer getName]) x y
                } else {
                    lassign [centre_of $peer] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            set position([$inst getName]) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# Stitch each new register in front of the nearest configuration register
# The new register takes that register's clock leaf and scan enable, so the
# shift hop between them sees no skew, and the hop in front of it is the old one.
set chains $::env(ECO_START_CHAINS)
set handle [open $chains]
set chain_lines {}
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> chain place name cell edge clock]} {
        lappend chain_lines [list $chain $place $name $cell $edge $clock]
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
        utl::error FLW 976 "Functional ECO: unreadable line in $chains: $line"
    }
}
close $handle
set taken {}
foreach inst $new_registers {
    lassign $position([$inst getName]) x y
    set best NULL
    set best_distance 0
    foreach entry $chain_lines {
        lassign $entry chain place name cell edge clock
        if {$clock ne "core_clk" || ![string match u_cfg_status.u_registers.* $name] || $name in $taken} {
            continue
        }
        set peer [$block findInst $name]
        if {$peer eq "NULL"} {
            utl::error FLW 979 "Functional ECO: chain register $name is not in the layout"
        }
        set leaf [[$peer findITerm CLK] getNet]
        set leaf_driver [driver_of $leaf]
        if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [centre_of $peer] peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $peer
            set best_distance $distance
            set best_entry $entry
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 977 "Functional ECO: no configuration register on a core_clk leaf for [$inst getName]"
    }
    lappend taken [lindex $best_entry 2]
    set leaf [[$best findITerm CLK] getNet]
    set enable [[$best findITerm SE] getNet]
    set scan_net [[$best findITerm SI] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $scan_net
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    foreach net [list $leaf $enable $scan_net [[$inst findITerm QN] getNet]] {
        touch $net
    }
    set position([$inst getName]) [centre_of $best]
    lassign $best_entry chain place
    set stitched([$inst getName]) [list $chain $place [lindex $best_entry 2]]
    note "register [$inst getName]: chain $chain before [$best getName], clock [$leaf getName]"
}

# Write the chain listing with the new registers in place
set handle [open $::env(ECO_CHAINS) w]
puts $handle "# chain position instance cell edge clock"
foreach chain [lsort -integer -unique [lmap entry $chain_lines { lindex $entry 0 }]] {
    set place 0
    foreach entry $chain_lines {
        lassign $entry entry_chain entry_place name cell edge clock
        if {$entry_chain != $chain} {
            continue
        }
        foreach inst $new_registers {
            if {[info exists stitched([$inst getName])] && [lindex $stitched([$inst getName]) 2] eq $name} {
                puts $handle "$chain $place [string map {\\[ [ \\] ]} [$inst getName]] [[$inst getMaster] getName] rise core_clk"
                incr place
            }
        }
        puts $handle "$chain $place $name $cell $edge $clock"
        incr place
    }
}
close $handle

# Legalize the new cells with every old cell locked
foreach inst $added {
    lassign $position([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {60 30}
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} {
        $inst setPlacementStatus $status([$inst getName])
    }
}
foreach inst $added {
    lassign [centre_of $inst] x y
    puts $log [format "placed %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Put the spare cells into the free sites left
source $::env(ECO_SPARES_TCL)

# Repair only what the ECO added
foreach inst [$block getInsts] {
    set untouched(inst,[$inst getName]) [$inst isDoNotTouch]
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    set untouched(net,[$net getName]) [$net isDoNotTouch]
}
foreach inst $added {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    set driver [driver_of $net]
    set own [expr {$driver ne "NULL" && [[$driver getInst] getName] in $added_names}]
    if {[$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch [expr {!$own || [$net getSigType] eq "CLOCK"}]
    }
}
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -verbose
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_REPAIR_ARGS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
    {*}$::env(ECO_REPAIR_ARGS) {*}$::env(SHIFT_HOLD_REPAIR_ARGS) -verbose
foreach inst [$block getInsts] {
    if {[info exists untouched(inst,[$inst getName])]} {
        $inst setDoNotTouch $untouched(inst,[$inst getName])
    } elseif {![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[info exists untouched(net,[$net getName])]} {
        $net setDoNotTouch $untouched(net,[$net getName])
    } else {
        $net setDoNotTouch 0
    }
}
set repaired {}
foreach inst [$block getInsts] {
    if {![info exists status([$inst getName])] && [$inst getName] ni $added_names && ![string match spare_* [$inst getName]]} {
        lappend repaired $inst
    }
}
note "[llength $repaired] cells added by repair"
foreach inst [$block getInsts] {
    if {$inst ni $repaired} {
        set keep([$inst getName]) [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {60 30}
foreach inst [$block getInsts] {
    if {[info exists keep([$inst getName])]} {
        $inst setPlacementStatus $keep([$inst getName])
    }
}
global_route -end_incremental

# Route the touched nets again
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
        }
    }
}
set routed 0
foreach name [lsort -unique $rewired] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr routed
    }
}
foreach name [lsort -unique $rewired] {
    if {[$block findNet $name] ne "NULL"} {
        puts $log "rewired $name"
    }
}
note "[llength [lsort -unique $rewired]] nets rewired, $routed of them had wires"

# Route the port nets again with them, clock ports aside
# Routed around the new wires, port nets that the ECO never touched were left
# open at their first cells, also when only those nets were routed again (77
# of them); routed all together they close. The clock ports keep their trunks,
# which the router otherwise lays anew with detours. Keeping the west edge's
# port nets instead left more opens.
set port_nets 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}
        && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend ::rewired [$net getName]
        incr port_nets
    }
}
note "$port_nets port nets routed again"
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
for {set pass 1} {1} {incr pass} {
    detailed_route -output_drc $drc_report -verbose 1
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {^violation type} $text]
    if {!$markers} {
        break
    }
    set failing [lsort -unique [regexp -all -inline -line {net:\S+} $text]]
    note "detailed route pass $pass left $markers violations on [llength $failing] nets"
    if {$pass == 3} {
        utl::error FLW 978 "Functional ECO: detailed route left $markers violations ($drc_report)"
    }
    foreach entry $failing {
        set net [$block findNet [string range $entry 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            puts $log "rerouted [$net getName] after a router violation"
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Put back the fill cells that no new cell covers, then fill the gaps
# Old cells never moved, so only the cells that the ECO added can cover a fill cell.
foreach inst [$block getInsts] {
    if {![info exists status([$inst getName])]} {
        set box [$inst getBBox]
        lappend covered([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create $block [master_of $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set clash 0
    if {[info exists covered([$box yMin])]} {
        foreach span $covered([$box yMin]) {
            if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        odb::dbInst_destroy $inst
        puts $log "fill removed $name"
    } else {
        $inst setPlacementStatus PLACED
        incr restored
    }
}
note "[expr {[llength $fillers] - $restored}] fill cells gave way to new cells"
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

close $log
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "Functional ECO: wrote 5_route.odb and 5_route.sdc"
