# Lane trim selection on routed timing

# Leave the lanes alone in a flow release without the routed trim
if {![info exists ::env(LANE_TRIM_DIR)] && !$::env(LANE_TRIM_ROUTED)} {
    puts "Lane trim: not in flow release $::env(FLOW_RELEASE)"
    exit
}

set step [expr {[info exists ::env(LANE_TRIM_STEP)] ? $::env(LANE_TRIM_STEP) : "time"}]
set out_dir [expr {[info exists ::env(LANE_TRIM_DIR)] ? $::env(LANE_TRIM_DIR) : $::env(RESULTS_DIR)}]
file mkdir $out_dir
set lanes {}
foreach carrier {a b} {
    for {set bit 0} {$bit < 16} {incr bit} { lappend lanes "adc_${carrier}_data\[$bit\]" }
}
set edges {rise fall}
set corners {ss ff}
set positions {input delay trim}
set chain_header {lane input_instance input_cell delay_instance delay_cell trim_instance trim_cell}
set candidate_header {corner lane input_cell delay_cell trim_cell edge setup_slack_ps hold_slack_ps \
    mismatch_late_ps mismatch_early_ps resized}

proc table_file {name} {
    file join $::out_dir lane_trim_$name
}

# Time every candidate chain of every lane at one corner
if {$step eq "time"} {
    if {[llength $::env(CORNERS)] != 1} {
        utl::error FLW 1001 "Time the lanes one corner a session, not at $::env(CORNERS)"
    }
    set timing_corner [dict get {slow ss fast ff} $::env(CORNERS)]
    set_thread_count $::env(NUM_CORES)

    # Read the routed layout and its parasitics
    # The functional constraints are read as the capture measurement reads them, with scan_en
    # held low and the port budgets taken from the built tree. The platform's Liberty script
    # unsets a global named corner, so this one is timing_corner.
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    set design [expr {[info exists ::env(LANE_TRIM_DESIGN)] ? $::env(LANE_TRIM_DESIGN) : "$::env(RESULTS_DIR)/5_route.odb"}]
    set spef [expr {[info exists ::env(LANE_TRIM_SPEF)] ? $::env(LANE_TRIM_SPEF) : "$::env(RESULTS_DIR)/5_route_timing.spef"}]
    foreach file [list $design $spef $::env(FUNC_SDC)] {
        if {![file readable $file]} { utl::error FLW 1002 "Cannot read $file" }
    }
    read_db $design
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $spef
    puts "Lane trim: timing $design with $spef at [string toupper $timing_corner]"

    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach position $positions variable {LANE_TRIM_INPUT_CHOICES LANE_TRIM_DELAY_CHOICES LANE_TRIM_CELL_CHOICES} {
        dict set candidates $position [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
        foreach cell [dict get $candidates $position] {
            if {[$db findMaster $cell] eq "NULL"} { utl::error FLW 1003 "$variable names $cell, which no library holds" }
        }
    }

    # Return the arrivals at a pin as {clock source_edge} -> list of {early late}, from the source edge
    proc pin_arrivals {pin} {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        set found {}
        foreach {match clock mark rise_early rise_late fall_early fall_late} \
            [regexp -all -inline {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set waveform [[get_clocks $clock] waveform]
            set offset [sta::time_sta_ui [lindex $waveform [expr {$edge eq "fall"}]]]
            foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
                if {$early eq "---" || $late eq "---"} continue
                dict lappend found [list $clock $edge] [list [expr {$early - $offset}] [expr {$late - $offset}]]
            }
        }
        return $found
    }

    # Return the slack and the delay from the first cell input to the pin, on the worst path of a side
    proc data_delay {port pin side} {
        set paths [find_timing_paths -from $port -to $pin -path_delay $side -group_path_count 8 -endpoint_path_count 8]
        if {![llength $paths]} { utl::error FLW 1004 "No $side path from [get_full_name $port] to [get_full_name $pin]" }
        set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
        lassign $worst slack path
        set points [get_property $path points]
        if {[llength $points] < 3} { utl::error FLW 1005 "The $side path to [get_full_name $pin] has no cell" }
        list $slack [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
    }

    # Return the outline and pin shapes of a master, which a swap must keep to leave placement and wires alone
    proc footprint {master} {
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lsort $shapes
    }

    # Find the clock's arrival at the first cell input of each ADC clock
    set entry {}
    foreach clock {adc_a_clk adc_b_clk} {
        set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction==input"]
        if {![llength $loads]} { utl::error FLW 1006 "$clock drives no cell" }
        foreach edge $edges {
            set times {}
            foreach load $loads {
                set arrivals [pin_arrivals $load]
                if {[dict exists $arrivals [list $clock $edge]]} {
                    lappend times {*}[dict get $arrivals [list $clock $edge]]
                }
            }
            if {![llength $times]} { utl::error FLW 1007 "No $edge arrival of $clock at its first cell" }
            dict set entry $clock $edge [list [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]] \
                [tcl::mathfunc::min {*}[lmap time $times { lindex $time 1 }]]]
        }
    }

    # Find each lane's capture flops and their clock latency
    set edge_of {}
    foreach clock {adc_a_clk adc_b_clk} {
        foreach edge $edges {
            foreach register [all_registers -${edge}_clock $clock -edge_triggered] {
                dict set edge_of [get_full_name $register] $edge
            }
        }
    }
    set chains {}
    foreach lane $lanes {
        set port [get_ports $lane]
        if {![llength $port]} { utl::error FLW 1008 "No port $lane" }
        regexp {^(adc_[ab])_data} $lane -> carrier
        set clock ${carrier}_clk
        set flops {}
        foreach pin [get_fanout -from $port -endpoints_only] {
            set register [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $edge_of $register]} { utl::error FLW 1009 "$lane reaches $register, which no ADC clock clocks" }
            dict lappend flops [dict get $edge_of $register] $pin
        }
        foreach edge $edges {
            if {![dict exists $flops $edge] || [llength [dict get $flops $edge]] != 1} {
                utl::error FLW 1010 "$lane has no single $edge-edge capture flop"
            }
            set pin [lindex [dict get $flops $edge] 0]
            set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
            set found [dict filter [pin_arrivals $clock_pin] key [list $clock $edge]]
            if {[dict size $found] != 1 || [llength [lindex [dict values $found] 0]] != 1} {
                utl::error FLW 1011 "[get_full_name $clock_pin] has no single $edge arrival of $clock"
            }
            lassign [lindex [dict values $found] 0 0] register_early register_late
            lassign [dict get $entry $clock $edge] entry_early entry_late
            dict set chains $lane $edge [list $pin [expr {$register_early - $entry_early}] [expr {$register_late - $entry_late}]]
        }

        # Walk back from the flops' D pins to the port: trim cell, delay cell and port buffer
        set drivers [lsort -unique [lmap edge $edges {
            set iterm [[$block findInst [get_full_name [get_cells -of_objects [lindex [dict get $flops $edge] 0]]]] findITerm D]
            set driver [[$iterm getNet] getFirstOutput]
            expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}
        }]]
        set trim [$block findInst [lindex $drivers 0]]
        if {[llength $drivers] != 1 || $trim eq "NULL" || ![string match lane_trim_* [$trim getName]]} {
            utl::error FLW 1012 "The capture flops of $lane are not driven by one lane trim cell: $drivers"
        }
        set driver [[[$trim findITerm A] getNet] getFirstOutput]
        set delay [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$delay eq "NULL" || ![string match lane_delay_* [$delay getName]]} {
            utl::error FLW 1013 "The trim cell of $lane is not driven by a lane delay cell"
        }
        set driver [[[$delay findITerm A] getNet] getFirstOutput]
        set input [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$input eq "NULL" || [[$input findITerm A] getNet] ne [[$block findBTerm $lane] getNet]} {
            utl::error FLW 1014 "The delay cell of $lane is not driven by a buffer on its port"
        }
        dict set chains $lane cells [list $input $delay $trim]
    }
    set table [open [table_file chains_$timing_corner.csv] w]
    puts $table [join $chain_header ,]
    foreach lane $lanes {
        puts $table [join [concat $lane {*}[lmap inst [dict get $chains $lane cells] { list [$inst getName] [[$inst getMaster] getName] }]] ,]
    }
    close $table

    # Time every candidate chain of a lane, with the wires kept, at both flops
    # The lane's own cells are always among the candidates. The flow keeps the lane cells from
    # repair by a dont-touch, which is lifted only while they are swapped here, since this
    # session writes no database.
    set table [open [table_file candidates_$timing_corner.csv] w]
    puts $table [join $candidate_header ,]
    set timed 0
    foreach lane $lanes {
        set port [get_ports $lane]
        set cells [dict get $chains $lane cells]
        set masters [lmap inst $cells { $inst getMaster }]
        set kept [lmap inst $cells { $inst isDoNotTouch }]
        set choices {}
        foreach inst $cells position $positions {
            $inst setDoNotTouch 0
            set own [[$inst getMaster] getName]
            lappend choices [concat $own [lsearch -all -inline -exact -not [dict get $candidates $position] $own]]
        }
        lassign $cells input delay trim
        foreach input_cell [lindex $choices 0] {
            $input swapMaster [$db findMaster $input_cell]
            foreach delay_cell [lindex $choices 1] {
                $delay swapMaster [$db findMaster $delay_cell]
                foreach trim_cell [lindex $choices 2] {
                    $trim swapMaster [$db findMaster $trim_cell]
                    set resized 0
                    foreach inst $cells master $masters {
                        incr resized [expr {[footprint [$inst getMaster]] ne [footprint $master]}]
                    }
                    foreach edge $edges {
                        lassign [dict get $chains $lane $edge] pin clock_early clock_late
                        lassign [data_delay $port $pin max] setup data_late
                        lassign [data_delay $port $pin min] hold data_early
                        set figures [lmap value [list $setup $hold [expr {$data_late - $clock_late}] \
                            [expr {$data_early - $clock_early}]] { format %.2f $value }]
                        puts $table [join [list $timing_corner $lane $input_cell $delay_cell $trim_cell $edge {*}$figures $resized] ,]
                    }
                    incr timed
                }
            }
        }
        foreach inst $cells master $masters dont_touch $kept {
            $inst swapMaster $master
            $inst setDoNotTouch $dont_touch
        }
    }
    close $table
    puts "Lane trim: timed $timed chains of [llength $lanes] lanes at [string toupper $timing_corner],\
        wrote [table_file candidates_$timing_corner.csv]"

# Choose each lane's chain from the figures of both corners
} elseif {$step eq "select"} {

    # Return the rows of a table, which must begin with the header given
    proc read_rows {path header} {
        if {![file readable $path]} { utl::error FLW 1015 "Cannot read $path: time the lanes at SS and FF first" }
        set channel [open $path]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {[lindex $lines 0] ne [join $header ,]} { utl::error FLW 1016 "$path does not begin with [join $header ,]" }
        lmap line [lrange $lines 1 end] {
            set row [split $line ,]
            if {[llength $row] != [llength $header]} { utl::error FLW 1017 "$path has a line of [llength $row] fields: $line" }
            set row
        }
    }

    # Read the lanes' own chains, which both corners must agree on
    set chain_rows [read_rows [table_file chains_ss.csv] $chain_header]
    if {$chain_rows ne [read_rows [table_file chains_ff.csv] $chain_header]} {
        utl::error FLW 1018 "The lane chains timed at SS and FF differ"
    }
    set own {}
    foreach row $chain_rows {
        dict set own [lindex $row 0] [list [lrange $row 1 2] [lrange $row 3 4] [lrange $row 5 6]]
    }
    foreach lane $lanes {
        if {![dict exists $own $lane]} { utl::error FLW 1019 "No chain of $lane in [table_file chains_ss.csv]" }
    }

    # Gather every candidate's figures by lane, in the order they were timed
    set figures {}
    set order {}
    foreach corner $corners {
        foreach row [read_rows [table_file candidates_$corner.csv] $candidate_header] {
            lassign $row row_corner lane input_cell delay_cell trim_cell edge setup hold late early resized
            if {$row_corner ne $corner} { utl::error FLW 1020 "[table_file candidates_$corner.csv] holds a row of $row_corner" }
            set chain [list $input_cell $delay_cell $trim_cell]
            foreach value [list $setup $hold $late $early $resized] {
                if {![string is double -strict $value]} { utl::error FLW 1021 "Unreadable figure $value for $lane $chain $edge at $corner" }
            }
            if {![dict exists $figures $lane $chain]} { dict lappend order $lane $chain }
            dict set figures $lane $chain $corner $edge [list $setup $hold $late $early $resized]
        }
    }

    # Take the chain whose worst mismatch is least, then among those within the tolerance of it,
    # the one with the fewest cells of another footprint and the fewest swaps
    # A new footprint moves the cell's neighbours and reroutes its nets, so it is taken only
    # for a gain of more than the tolerance.
    set tolerance $::env(LANE_TRIM_TOLERANCE_PS)
    set chosen {}
    foreach lane $lanes {
        if {![dict exists $order $lane]} { utl::error FLW 1022 "No candidate figures for $lane" }
        set own_chain [lmap current [dict get $own $lane] { lindex $current 1 }]
        if {$own_chain ni [dict get $order $lane]} { utl::error FLW 1027 "No figures for the own chain of $lane" }
        set ranked {}
        set index 0
        foreach chain [dict get $order $lane] {
            set worst 0.0
            set feasible 1
            foreach corner $corners {
                foreach edge $edges {
                    if {![dict exists $figures $lane $chain $corner $edge]} {
                        utl::error FLW 1023 "No $edge figures for $lane with [join $chain +] at [string toupper $corner]"
                    }
                    lassign [dict get $figures $lane $chain $corner $edge] setup hold late early resized
                    set worst [expr {max($worst, abs($late), abs($early))}]
                    if {$setup < 0 || $hold < 0} { set feasible 0 }
                }
            }
            set swaps 0
            foreach cell $chain current [dict get $own $lane] {
                incr swaps [expr {$cell ne [lindex $current 1]}]
            }
            if {$feasible} { lappend ranked [list $chain $worst $resized $swaps $index] }
            incr index
        }
        if {![llength $ranked]} { utl::error FLW 1024 "No chain of $lane keeps setup and hold" }
        set least [tcl::mathfunc::min {*}[lmap entry $ranked { lindex $entry 1 }]]
        set near {}
        foreach entry $ranked {
            if {[lindex $entry 1] <= $least + $tolerance} { lappend near $entry }
        }
        set best [lindex [lsort -integer -index 2 [lsort -integer -index 3 [lsort -real -index 1 \
            [lsort -integer -index 4 $near]]]] 0]
        dict set chosen $lane $best
    }

    # Write the swaps and the predicted mismatch of every lane edge
    set swap_list [table_file swaps.txt]
    set swap_file [open $swap_list w]
    set table [open [table_file mismatch.csv] w]
    puts $table "lane,edge,corner,input_cell,delay_cell,trim_cell,setup_slack_ps,hold_slack_ps,mismatch_late_ps,mismatch_early_ps,mismatch_ps,own_mismatch_ps"
    set swaps 0
    set resized_cells 0
    set worst {0.0 ""}
    set own_worst {0.0 ""}
    foreach lane $lanes {
        lassign [dict get $chosen $lane] chain lane_worst resized
        set own_chain [lmap current [dict get $own $lane] { lindex $current 1 }]
        foreach cell $chain current [dict get $own $lane] {
            lassign $current instance own_cell
            if {$cell ne $own_cell} {
                puts $swap_file "$instance $cell"
                incr swaps
            }
        }
        incr resized_cells $resized
        foreach edge $edges {
            foreach corner $corners {
                lassign [dict get $figures $lane $chain $corner $edge] setup hold late early
                lassign [dict get $figures $lane $own_chain $corner $edge] - - own_late own_early
                set mismatch [expr {abs($late) >= abs($early) ? $late : $early}]
                set own_mismatch [expr {abs($own_late) >= abs($own_early) ? $own_late : $own_early}]
                puts $table [join [list $lane $edge $corner {*}$chain $setup $hold $late $early \
                    [format %.2f $mismatch] [format %.2f $own_mismatch]] ,]
                set where "$lane $edge at [string toupper $corner]"
                if {abs($mismatch) > abs([lindex $worst 0])} { set worst [list $mismatch $where] }
                if {abs($own_mismatch) > abs([lindex $own_worst 0])} { set own_worst [list $own_mismatch $where] }
            }
        }
        puts [format "Lane trim %-14s %s, worst %.1f ps (own chain %s)" $lane [join $chain " "] $lane_worst [join $own_chain " "]]
    }
    close $table
    close $swap_file
    puts [format "Lane trim: %d swaps, %d of another footprint, in %s; predicted worst mismatch %+.1f ps (%s),\
        %+.1f ps with the lanes' own chains (%s)" $swaps $resized_cells $swap_list {*}$worst {*}$own_worst]
    if {abs([lindex $worst 0]) > $::env(LANE_TRIM_LIMIT_PS)} {
        utl::warn FLW 1025 [format "Predicted worst mismatch %+.1f ps is outside +-%s ps" [lindex $worst 0] $::env(LANE_TRIM_LIMIT_PS)]
    }
} else {
    utl::error FLW 1026 "LANE_TRIM_STEP is $step, not time or select"
}
