# Spare cell clusters

# Run in a scope of its own, so that the variables of the session that sources it stay as they are
apply {{} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Read the settings
    foreach name {SPARE_PITCH_UM SPARE_MACRO_CLEARANCE_UM SPARE_REACH_UM SPARE_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            utl::error FLW 981 "Spares: $name is not set"
        }
    }
    set pitch_um $::env(SPARE_PITCH_UM)
    if {![string is double -strict $pitch_um] || $pitch_um <= 0} {
        utl::error FLW 981 "Spares: SPARE_PITCH_UM is $pitch_um, not a positive number"
    }
    set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE_UM) * $dbu)}]
    set ::spare_reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]

    # Cluster mix: name, master and the net of each signal pin, in falling width, the order in
    # which a cluster is fitted
    # ASAP7 has no MUX2, so the cluster holds an AO22 that makes one with its inverter on the select.
    # The XOR2 is x2, because the x1 has pin shapes on M2, where routed wires cross the free sites.
    # No scan flop has a reset pin, so the AND2 in front of D is the synchronous reset: B takes the
    # active-low reset and is tied high, A takes the data and is tied low, so D stays 0.
    set ::spare_mix {
        flop  SDFHx1_ASAP7_75t_R  {D d SE lo SI lo CLK lo}
        xor2  XOR2x2_ASAP7_75t_R  {A lo B lo}
        aoi22 AOI22x1_ASAP7_75t_R {A1 lo A2 lo B1 lo B2 lo}
        oai22 OAI22x1_ASAP7_75t_R {A1 lo A2 lo B1 lo B2 lo}
        ao22  AO22x1_ASAP7_75t_R  {A1 lo A2 lo B1 lo B2 lo}
        nand2 NAND2x1_ASAP7_75t_R {A lo B lo}
        nor2  NOR2x1_ASAP7_75t_R  {A lo B lo}
        reset AND2x2_ASAP7_75t_R  {A lo B hi Y d}
        buf   BUFx2_ASAP7_75t_R   {A lo}
        inv   INVx1_ASAP7_75t_R   {A lo}
        tielo TIELOx1_ASAP7_75t_R {L lo}
        tiehi TIEHIx1_ASAP7_75t_R {H hi}
    }

    # Look up the masters and check that every input is tied
    set ::spare_width [dict create]
    set ::spare_shapes [dict create]
    set ::spare_layers [dict create]
    foreach {kind name pins} $::spare_mix {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 982 "Spares: master $name is missing"
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && ![dict exists $pins [$mterm getName]]} {
                utl::error FLW 983 "Spares: input [$mterm getName] of $name has no tie"
            }
        }
        dict set ::spare_width $kind [$master getWidth]

        # Keep the cell's signal pin and obstruction shapes above M1, since signals are routed from M2
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        set shapes {}
        set layers {}
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            lappend layers [$layer getName]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1} {
                lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                dict set ::spare_layers [$layer getName] [$layer getPitch]
            }
        }
        dict set ::spare_shapes $kind $shapes
        dict set layers_of $kind [lsort -unique $layers]
    }

    # Read the row segments, by the y of their origin
    set ::spare_segments [dict create]
    foreach row [$block getRows] {
        if {[$row getDirection] ne "HORIZONTAL"} {
            continue
        }
        lassign [$row getOrigin] x y
        set box [$row getBBox]
        dict lappend ::spare_segments $y [list [$box xMin] [$box xMax] $x [$row getSpacing] [$row getOrient]]
        set ::spare_row_height [[$row getSite] getHeight]
    }
    if {[dict size $::spare_segments] == 0} {
        utl::error FLW 984 "Spares: the block has no rows"
    }
    set ::spare_row_base [tcl::mathfunc::min {*}[dict keys $::spare_segments]]
    puts "Spares: [dict size $::spare_segments] rows of [llength [$block getRows]] segments"

    # Mark a box as taken on every row that it crosses
    set ::spare_taken [dict create]
    dict for {y segments} $::spare_segments {
        dict set ::spare_taken $y {}
    }
    proc spare_take_box {x0 y0 x1 y1} {
        set height $::spare_row_height
        set first [expr {($y0 - $::spare_row_base) / $height}]
        set last [expr {($y1 - 1 - $::spare_row_base) / $height}]
        for {set index $first} {$index <= $last} {incr index} {
            set y [expr {$::spare_row_base + $index * $height}]
            if {[dict exists $::spare_taken $y]} {
                dict lappend ::spare_taken $y [list $x0 $x1]
            }
        }
    }

    # Take the macros with their clearance, the placed instances, blockages and exclusive regions
    set ::spare_keepouts {}
    set placed 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set margins [list $clearance $clearance $clearance $clearance]
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                set margins [lmap margin $margins side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
                    expr {max($margin, $side)}
                }]
            }
            lassign $margins left bottom right top
            set keepout [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
            lappend ::spare_keepouts $keepout
            spare_take_box {*}$keepout
        } else {
            spare_take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        incr placed
    }
    set blockages 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        spare_take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr blockages
    }
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            foreach box [$region getBoundaries] {
                spare_take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr blockages
            }
        }
    }
    dict for {y intervals} $::spare_taken {
        dict set ::spare_taken $y [lsort -integer -index 0 $intervals]
    }
    puts "Spares: $placed placed instances, [llength $::spare_keepouts] macro keep-outs,\
        $blockages blockages and exclusive regions"

    # Collect the routed wire shapes on the layers where spare cells have shapes above M1, each
    # grown by its layer's pitch, by row and by bins of 5 um along the row
    set ::spare_wires [dict create]
    set ::spare_bin [expr {round(5.0 * $dbu)}]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set wire_shapes 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {![dict exists $::spare_layers $layer]} {
                    continue
                }
                set grow [dict get $::spare_layers $layer]
                set x0 [expr {[$shape xMin] - $grow}]
                set y0 [expr {[$shape yMin] - $grow}]
                set x1 [expr {[$shape xMax] + $grow}]
                set y1 [expr {[$shape yMax] + $grow}]
                set first [expr {($y0 - $::spare_row_base) / $::spare_row_height}]
                set last [expr {($y1 - 1 - $::spare_row_base) / $::spare_row_height}]
                for {set index $first} {$index <= $last} {incr index} {
                    set y [expr {$::spare_row_base + $index * $::spare_row_height}]
                    for {set bin [expr {$x0 / $::spare_bin}]} {$bin <= $x1 / $::spare_bin} {incr bin} {
                        dict lappend ::spare_wires $y,$bin [list $layer $x0 $y0 $x1 $y1]
                    }
                }
                incr wire_shapes
            }
        }
    }
    puts "Spares: $wire_shapes routed shapes on [join [dict keys $::spare_layers] {, }], which spare cells also use"

    # Tell whether a point lies in a macro keep-out
    proc spare_in_keepout {x y} {
        foreach box $::spare_keepouts {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return 1
            }
        }
        return 0
    }

    # Tell whether a cell of a kind at a site keeps clear of the routed wires
    proc spare_clear_of_wires {kind x y orient wires} {
        set height $::spare_row_height
        foreach {layer x0 y0 x1 y1} [dict get $::spare_shapes $kind] {
            if {$orient eq "MX"} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            set x0 [expr {$x + $x0}]
            set x1 [expr {$x + $x1}]
            set y0 [expr {$y + $y0}]
            set y1 [expr {$y + $y1}]
            foreach wire $wires {
                lassign $wire wire_layer wire_x0 wire_y0 wire_x1 wire_y1
                if {$wire_layer eq $layer && $wire_x0 < $x1 && $wire_x1 > $x0 && $wire_y0 < $y1 && $wire_y1 > $y0} {
                    return 0
                }
            }
        }
        return 1
    }

    # Return the free site nearest a point for a cell of a kind, within a reach, or nothing
    proc spare_find_site {taken kind ax ay reach} {
        set width [dict get $::spare_width $kind]
        set height $::spare_row_height
        set checked [expr {[llength [dict get $::spare_shapes $kind]] > 0}]
        set best {}
        set best_cost {}
        set first [expr {max(0, ($ay - $reach - $height - $::spare_row_base) / $height)}]
        set last [expr {($ay + $reach - $::spare_row_base) / $height}]
        for {set index $first} {$index <= $last} {incr index} {
            set y [expr {$::spare_row_base + $index * $height}]
            if {![dict exists $::spare_segments $y]} {
                continue
            }
            set dy [expr {$y + $height / 2.0 - $ay}]
            if {abs($dy) > $reach} {
                continue
            }
            set intervals [dict get $taken $y]
            set wires {}
            if {$checked} {
                set bin_size $::spare_bin
                for {set bin [expr {($ax - $reach - $width) / $bin_size}]} \
                    {$bin <= ($ax + $reach + $width) / $bin_size} {incr bin} {
                    if {[dict exists $::spare_wires $y,$bin]} {
                        lappend wires {*}[dict get $::spare_wires $y,$bin]
                    }
                }
            }
            foreach segment [dict get $::spare_segments $y] {
                lassign $segment start end origin step orient
                set low [expr {max($start, $ax - $reach - $width)}]
                set high [expr {min($end, $ax + $reach + $width)}]
                if {$high - $low < $width} {
                    continue
                }

                # Walk the gaps between taken intervals inside the window
                set gaps {}
                set cursor $low
                foreach interval $intervals {
                    lassign $interval x0 x1
                    if {$x1 <= $cursor} {
                        continue
                    }
                    if {$x0 >= $high} {
                        break
                    }
                    if {$x0 > $cursor} {
                        lappend gaps $cursor $x0
                    }
                    set cursor [expr {max($cursor, $x1)}]
                }
                if {$cursor < $high} {
                    lappend gaps $cursor $high
                }

                # Walk out from the site nearest the point in each gap, both ways, to the first
                # site clear of the wires
                foreach {gap_start gap_end} $gaps {
                    set lowest [expr {-(($origin - $gap_start) / $step)}]
                    set highest [expr {($gap_end - $width - $origin) / $step}]
                    if {$lowest > $highest} {
                        continue
                    }
                    set target [expr {round(($ax - $width / 2.0 - $origin) / $step)}]
                    set target [expr {min($highest, max($lowest, $target))}]
                    foreach direction {1 -1} {
                        for {set index_x [expr {$direction > 0 ? $target : $target - 1}]} \
                            {$index_x >= $lowest && $index_x <= $highest} {incr index_x $direction} {
                            set x [expr {$origin + $index_x * $step}]
                            set dx [expr {$x + $width / 2.0 - $ax}]
                            set cost [expr {$dx * $dx + $dy * $dy}]
                            if {abs($dx) > $reach || ($best_cost ne "" && $cost >= $best_cost)} {
                                break
                            }
                            if {!$checked || [spare_clear_of_wires $kind $x $y $orient $wires]} {
                                set best [list $x $y $orient]
                                set best_cost $cost
                                break
                            }
                        }
                    }
                }
            }
        }
        return $best
    }

    # Fit a whole cluster around a point, largest cell first, and return its places and the rows
    # it leaves taken, or nothing if a cell finds no room within the reach
    proc spare_fit_cluster {ax ay} {
        set taken $::spare_taken
        set places {}
        foreach {kind master pins} $::spare_mix {
            set width [dict get $::spare_width $kind]
            set site [spare_find_site $taken $kind $ax $ay $::spare_reach]
            if {$site eq ""} {
                return {}
            }
            lassign $site x y orient
            dict set taken $y [lsort -integer -index 0 [linsert [dict get $taken $y] 0 [list $x [expr {$x + $width}]]]]
            lappend places $kind [list $x $y $orient]
        }
        return [list $places $taken]
    }

    # Lay the grid over the core, about one point per pitch in each direction
    set core [$block getCoreArea]
    set columns [expr {max(1, round([$core dx] / (double($pitch_um) * $dbu)))}]
    set rows [expr {max(1, round([$core dy] / (double($pitch_um) * $dbu)))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $rows}]
    puts [format "Spares: grid of %d x %d points, %.3f x %.3f um" $columns $rows \
        [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

    # Try each grid point, then the points around it nearest first, up to half a pitch away, so
    # that a point in a macro keep-out moves to its edge. A point deeper inside gets no cluster.
    set shift_step [expr {round(1.0 * $dbu)}]
    set shifts {}
    set rings [expr {int(min($step_x, $step_y) / 2 / $shift_step)}]
    for {set i -$rings} {$i <= $rings} {incr i} {
        for {set j -$rings} {$j <= $rings} {incr j} {
            lappend shifts [list [expr {$i * $i + $j * $j}] [expr {$i * $shift_step}] [expr {$j * $shift_step}]]
        }
    }
    set shifts [lsort -integer -index 0 $shifts]

    set clusters {}
    set skipped 0
    set moved 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set name [format "spare_c%02dr%02d" $column $row]
            set gx [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
            set gy [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
            set fit {}
            foreach shift $shifts {
                lassign $shift distance dx dy
                set ax [expr {$gx + $dx}]
                set ay [expr {$gy + $dy}]
                if {[spare_in_keepout $ax $ay]} {
                    continue
                }
                set fit [spare_fit_cluster $ax $ay]
                if {$fit ne ""} {
                    break
                }
            }
            if {$fit eq "" && [spare_in_keepout $gx $gy]} {
                incr skipped
                continue
            }
            if {$fit eq ""} {
                utl::error FLW 985 [format "Spares: no room for %s within %.1f um of %.3f %.3f" $name \
                    [expr {$rings * $shift_step / double($dbu)}] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
            }
            lassign $fit places ::spare_taken
            if {$distance > 0} {
                incr moved
            }
            lappend clusters [list $name $ax $ay $places [expr {sqrt($distance) * $shift_step / $dbu}]]
        }
    }
    if {[llength $clusters] == 0} {
        utl::error FLW 986 "Spares: every grid point lies inside a macro keep-out"
    }
    puts "Spares: [llength $clusters] clusters, $skipped grid points deep in macro keep-outs, $moved moved off their point"

    # Create the cells, their tie nets and their places
    set spare_insts {}
    set spare_nets {}
    set anchor_of [dict create]
    foreach cluster $clusters {
        lassign $cluster name ax ay places
        foreach suffix {lo hi d} {
            set net_name ${name}_$suffix
            if {[$block findNet $net_name] ne "NULL"} {
                utl::error FLW 987 "Spares: net $net_name already exists"
            }
            set tie_net($suffix) [odb::dbNet_create $block $net_name]
            lappend spare_nets $tie_net($suffix)
        }
        foreach {kind master pins} $::spare_mix {
            set inst_name ${name}_$kind
            if {[$block findInst $inst_name] ne "NULL"} {
                utl::error FLW 987 "Spares: instance $inst_name already exists"
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
            dict for {pin suffix} $pins {
                [$inst findITerm $pin] connect $tie_net($suffix)
            }
            lassign [dict get $places $kind] x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
            dict set anchor_of $inst_name [list $ax $ay $kind]
        }
    }

    # Connect the supplies with the flow's rules, then check that none is left open
    global_connect
    foreach inst $spare_insts {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                utl::error FLW 988 "Spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }

    # Check the cells against the routed wires, and move those that a marker meets, in up to five
    # passes. The wires were grown by one pitch only, so a line-end rule can still reach a cell.
    # A marker can lie just outside the cell that causes it, so the match allows 0.1 um.
    set drc_report [file rootname $::env(SPARE_REPORT)]_drc.rpt
    set tolerance [expr {round(0.1 * $dbu)}]
    for {set pass 1} {1} {incr pass} {
        drt::check_drc -output_file $drc_report
        set handle [open $drc_report]
        set text [read $handle]
        close $handle
        set markers 0
        set hit [dict create]

        # Blame the spare cells under each marker that have shapes on its layer
        foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
            if {![string match *spare_* $sources]} {
                continue
            }
            incr markers
            set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
            set found 0
            foreach inst $spare_insts {
                set cell [$inst getBBox]
                set kind [lindex [dict get $anchor_of [$inst getName]] 2]
                if {$layer in [dict get $layers_of $kind] &&
                    [$cell xMin] <= [lindex $box 2] + $tolerance && [$cell xMax] >= [lindex $box 0] - $tolerance &&
                    [$cell yMin] <= [lindex $box 3] + $tolerance && [$cell yMax] >= [lindex $box 1] - $tolerance} {
                    dict set hit [$inst getName] $inst
                    set found 1
                }
            }
            if {!$found} {
                utl::error FLW 990 "Spares: a design rule marker on $layer at $x0 $y0 names a spare but meets no spare cell"
            }
        }
        if {$markers == 0} {
            puts "Spares: design rule check pass $pass, no marker on a spare cell"
            break
        }
        if {$pass == 5} {
            utl::error FLW 990 "Spares: $markers design rule markers still meet spare cells after $pass passes ($drc_report)"
        }
        puts "Spares: design rule check pass $pass, $markers markers on [dict size $hit] spare cells, moving them"

        # Keep each hit cell's old span taken, so that its new site lies elsewhere, and let the
        # cell go up to twice the reach from its anchor
        dict for {inst_name inst} $hit {
            lassign [dict get $anchor_of $inst_name] ax ay kind
            set width [dict get $::spare_width $kind]
            set site {}
            foreach scale {1.0 1.5 2.0} {
                set site [spare_find_site $::spare_taken $kind $ax $ay [expr {round($scale * $::spare_reach)}]]
                if {$site ne ""} {
                    break
                }
            }
            if {$site eq ""} {
                utl::error FLW 985 "Spares: no site clear of the routed wires for $inst_name"
            }
            lassign $site x y orient
            dict set ::spare_taken $y [lsort -integer -index 0 [linsert [dict get $::spare_taken $y] 0 \
                [list $x [expr {$x + $width}]]]]
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }

    # Bar the spares and their nets from repair and sizing
    # The mark goes on after every connection, since the database refuses to connect a marked cell.
    foreach inst $spare_insts {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    foreach net $spare_nets {
        $net setDoNotTouch 1
    }

    # Find the ungated core_clk leaf nets, whose driver chain climbs through buffers and inverters
    # to the core_clk test clock mux without meeting a clock gate
    proc spare_climb {net} {
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[llength [$net getBTerms]] > 0} {
                return $net
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                    break
                }
            }
            if {$driver eq ""} {
                return $net
            }
            set inputs {}
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                return $net
            }
            set net [[lindex $inputs 0] getNet]
        }
        return $net
    }

    proc spare_on_core_clock {root} {
        foreach bterm [$root getBTerms] {
            return [expr {[$bterm getName] eq "core_clk"}]
        }
        foreach iterm [$root getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                return 0
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    foreach bterm [[spare_climb [$input getNet]] getBTerms] {
                        if {[$bterm getName] eq "core_clk"} {
                            return 1
                        }
                    }
                }
            }
        }
        return 0
    }

    set leaf_of_root [dict create]
    set leaf_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match DFF* $master] && ![string match SDF* $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set root [[spare_climb $net] getName]
        if {![dict exists $leaf_of_root $root]} {
            dict set leaf_of_root $root [spare_on_core_clock [spare_climb $net]]
        }
        if {[dict get $leaf_of_root $root]} {
            lassign [$inst getLocation] x y
            lappend leaf_flops [list $x $y [$net getName]]
        }
    }
    if {[llength $leaf_flops] == 0} {
        utl::error FLW 989 "Spares: no register hangs on an ungated core_clk leaf net"
    }

    # Find how far the farthest row site outside the keep-outs lies from a cluster
    set farthest 0.0
    set sample [expr {round(2.0 * $dbu)}]
    for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
        set row_y [expr {$::spare_row_base + (($y - $::spare_row_base) / $::spare_row_height) * $::spare_row_height}]
        if {![dict exists $::spare_segments $row_y]} {
            continue
        }
        for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
            if {[spare_in_keepout $x $y]} {
                continue
            }
            set inside 0
            foreach segment [dict get $::spare_segments $row_y] {
                if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
                    set inside 1
                }
            }
            if {!$inside} {
                continue
            }
            set nearest {}
            foreach cluster $clusters {
                set distance [expr {hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set farthest [expr {max($farthest, $nearest / $dbu)}]
        }
    }

    # Write the report: one line a cluster, then the totals by cell
    set report [open $::env(SPARE_REPORT) w]
    puts $report [format "# Spare clusters: grid %d x %d at %.3f x %.3f um, clearance %.2f um from every macro, reach %.2f um" \
        $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [expr {$clearance / double($dbu)}] \
        [expr {$::spare_reach / double($dbu)}]]
    puts $report "# cluster x_um y_um moved_um clock_leaf distance_um cells"
    set counts [dict create]
    foreach cluster $clusters {
        lassign $cluster name ax ay places shift
        set nearest {}
        foreach flop $leaf_flops {
            lassign $flop x y leaf
            set distance [expr {hypot($x - $ax, $y - $ay)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set nearest_leaf $leaf
            }
        }
        set masters {}
        foreach {kind master pins} $::spare_mix {
            lappend masters $master
            dict incr counts $master
        }
        puts $report [format "%s %.3f %.3f %.1f %s %.1f %s" $name [expr {$ax / double($dbu)}] [expr {$ay / double($dbu)}] \
            $shift $nearest_leaf [expr {$nearest / $dbu}] [join $masters " "]]
    }
    puts $report "# cell count area_um2"
    set total_cells 0
    set total_area 0.0
    dict for {master count} $counts {
        set cell [[ord::get_db] findMaster $master]
        set area [expr {$count * double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
        puts $report [format "%s %d %.3f" $master $count $area]
        incr total_cells $count
        set total_area [expr {$total_area + $area}]
    }
    set summary [format "Spares: %d clusters, %d cells, %.3f um2; %d grid points deep in macro keep-outs; %d moved;\
        every row site outside the keep-outs within %.1f um of a cluster" [llength $clusters] $total_cells $total_area \
        $skipped $moved $farthest]
    puts $report [format "total %d %.3f" $total_cells $total_area]
    puts $report "# $summary"
    close $report
    puts $summary
    puts "Spares: wrote $::env(SPARE_REPORT)"
}}
