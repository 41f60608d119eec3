# Clock tree follow-up

set block [ord::get_db_block]

# Tell a clock tree buffer from a sink
proc is_tree_cell {inst} {
    string match {*BUF*} [[$inst getMaster] getName]
}

# Return the centre of an instance in database units
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the nets below a root that drive registers
# Scan flops count as registers, since the scan swap comes before the tree. Counting only
# plain flops found two leaves, and every SRAM clock hung from one of their parents.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } elseif {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each SRAM clock pin beside the nearest leaf of its own tree
# The pin gets a buffer of the leaf's size, driven from the leaf's parent, so
# the macro is clocked with its registers, a light load early at most, which
# keeps hold into the macro. Put straight on a leaf, two macro pins slowed its
# registers' clock edges past 60 ps.
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
        utl::error FLW 922 "Clock net $net_name of $inst_name/$pin is gone after the tree"
    }
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach leaf [leaf_nets $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            continue
        }
        lassign [centre_of [$driver getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        $iterm connect $root
        puts [format "SRAM clock %s/%s on %s" $inst_name $pin [$root getName]]
        continue
    }
    set parent [[$best findITerm A] getNet]
    $iterm connect $parent
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $inst_name/$pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock -net_name sram_clock
    puts [format "SRAM clock %s/%s on its own buffer from %s, beside %s" $inst_name $pin [$parent getName] [$best getName]]
}

# Read the constraints again with the tree built, so port budgets count from
# the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the clock arrival at a pin in ps, midway between early and late
proc clock_arrival_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        utl::error FLW 925 "No core_clk arrival at $pin in the $scene scene"
    }
    expr {($early + $late) / 2}
}

# Return the mean clock arrival in ps of the registers that feed a macro's inputs
proc launch_arrival {macro_name scene} {
    set data_pins [get_pins -of_objects [get_cells $macro_name] -filter "direction==input"]
    set total 0.0
    set count 0
    foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells] {
        if {[get_full_name $cell] eq "" || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            continue
        }
        set total [expr {$total + [clock_arrival_at [get_full_name $cell]/CLK $scene]}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 927 "No register launches into $macro_name"
    }
    expr {$total / $count}
}

# Hang each SRAM clock gate on the register tree above the leaves
# Every macro input must hold 50 ps after the macro's edge. The gate moves to the macro's
# clock pin and drives it through a buffer of the nearest leaf's size, since a 25 fF macro
# pin on the gate alone broke the clock slew limit. The gate then climbs from that leaf's
# parent, one level at a time, until the macro's edge leads the registers that feed the
# macro by MACRO_CLOCK_LEAD_PS at both corners.
foreach entry $::sram_clock_gates {
    lassign $entry gate_name net_name macro_name pin
    set gate [$block findInst $gate_name]
    set gate_clock [$gate findITerm CLK]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
        utl::error FLW 922 "Clock net $net_name of $gate_name is gone after the tree"
    }
    set pin_box [[[$block findInst $macro_name] findITerm $pin] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach leaf [leaf_nets $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
            continue
        }
        lassign [centre_of [$driver getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 926 "No leaf of $net_name for the SRAM clock gate $gate_name"
    }

    # Put the gate and its buffer at the macro's clock pin
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $macro_name/$pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock -net_name sram_clock

    # Tap the tree through a buffer beside the tapped net's driver
    # Hung straight on the upper nets, the wires to the 14 gates slowed the whole core_clk
    # tree by about 50 ps at SS (run S13), so a tapped net now sees one buffer pin alone.
    set tap_name [regsub -all {[^A-Za-z0-9]+} $gate_name _]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_TAP_CELL)] sram_tap_$tap_name]
    # The net must not share the buffer's name, which parasitics readers take for a pin.
    set tap_net [odb::dbNet_create $block sram_tap_net_$tap_name]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $gate_clock connect $tap_net
    global_connect

    # Climb until the lead is met at both corners or the tree ends
    set net [[$best findITerm A] getNet]
    set level 1
    while 1 {
        [$tap findITerm A] connect $net
        lassign [centre_of [[$net getFirstOutput] getInst]] tap_x tap_y
        $tap setLocation $tap_x $tap_y
        $tap setPlacementStatus PLACED
        estimate_parasitics -placement
        set lead_fast [expr {[launch_arrival $macro_name fast] - [clock_arrival_at $macro_name/$pin fast]}]
        set lead_slow [expr {[launch_arrival $macro_name slow] - [clock_arrival_at $macro_name/$pin slow]}]
        set driver [$net getFirstOutput]
        if {min($lead_fast, $lead_slow) >= $::env(MACRO_CLOCK_LEAD_PS) || $driver eq "NULL" ||
            ![is_tree_cell [$driver getInst]]} {
            break
        }
        [$tap findITerm A] disconnect
        set net [[[$driver getInst] findITerm A] getNet]
        incr level
    }
    puts [format "SRAM clock gate %s on %s, %d levels above %s: %s/%s leads its launching registers by %.1f ps at\
        FF and %.1f ps at SS" $gate_name [$net getName] $level [$best getName] $macro_name $pin $lead_fast $lead_slow]
}

# Drive the test_mode select nets with strong cells
# test_mode is constant in both modes, so its nets get no slew in the timer and
# repair leaves the inverter that feeds every test clock mux at its synthesized
# size. Its net spans the core to the ADC muxes on the west edge, and sign-off,
# which judges constant nets too, read 0.33 ns against the 0.32 ns limit there.
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports test_mode]] -filter "direction==input"] {
    set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
        set strong $::env(TEST_MODE_INVERTER)
    } elseif {[string match BUF* $master]} {
        set strong $::env(TEST_MODE_BUFFER)
    } else {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $strong]
    puts "test_mode driver [$inst getName] from $master to $strong"

    # Keep the strong cell from later repairs, which time no constant net
    # The global route repair of run S13 sized one driver back to INVx1, and
    # sign-off read 0.47 ns at the clock muxes' select pins.
    if {$::env(KEEP_TEST_MODE_DRIVERS)} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement

# Delay bus_clk to the neighbouring blocks' arrival
# The bus tree is small, so buffers on the port net bring its mean arrival at
# SS into the 350 to 400 ps window. The target sits low in the window to keep
# the latest register under the 380 ps insertion limit. The reference pins
# chosen above move with the whole tree, so the constraints need no third read.
set bus_mean [mean_clock_arrival bus_clk slow]
set delay_buffers 0
while {$bus_mean < $::env(BUS_CLOCK_ARRIVAL_PS) && $delay_buffers < 40} {
    insert_buffer -net [get_name [get_nets -of_objects [get_ports bus_clk]]] \
        -buffer_cell $::env(BUS_CLOCK_DELAY_CELL) -buffer_name bus_clock_delay -net_name bus_clock_delay
    incr delay_buffers
    estimate_parasitics -placement
    set bus_mean [mean_clock_arrival bus_clk slow]
}

# Size the last delay buffer to land closest to the target
# A whole BUFx4 step moves the bus tree by about 15 ps, which left the latest
# register 10 ps over the insertion limit after routing, so the buffer next to
# the port takes the size and threshold voltage that comes closest.
if {$delay_buffers > 0} {
    set last ""
    foreach iterm [[$block findNet [get_name [get_nets -of_objects [get_ports bus_clk]]]] getITerms] {
        if {[string match bus_clock_delay* [[$iterm getInst] getName]]} {
            set last [$iterm getInst]
        }
    }
    if {$last eq ""} {
        utl::error FLW 923 "No delay buffer on the bus_clk port net"
    }
    set best_master [$last getMaster]
    set best_error [expr {abs($bus_mean - $::env(BUS_CLOCK_ARRIVAL_PS))}]
    foreach name $::env(BUS_CLOCK_TRIM_CELLS) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 924 "Trim cell $name is not in the libraries"
        }
        $last swapMaster $master
        estimate_parasitics -placement
        set mean [mean_clock_arrival bus_clk slow]
        puts [format "bus_clk last delay buffer %s: mean arrival at SS %.1f ps" $name $mean]
        if {abs($mean - $::env(BUS_CLOCK_ARRIVAL_PS)) < $best_error} {
            set best_master $master
            set best_error [expr {abs($mean - $::env(BUS_CLOCK_ARRIVAL_PS))}]
        }
    }
    $last swapMaster $best_master
    estimate_parasitics -placement
    set bus_mean [mean_clock_arrival bus_clk slow]
}
puts [format "bus_clk mean arrival at SS %.1f ps after %d delay buffers, the last %s" $bus_mean $delay_buffers \
    [expr {$delay_buffers > 0 ? [[$last getMaster] getName] : "none"}]]

# Put each ADC's capture flops on one branch, then match the lanes to it
source $::env(CAPTURE_BRANCH_TCL)
source $::env(LANE_DELAY_TCL)

# Hold the reset bypass paths of shift mode
source $::env(RESET_DELAY_TCL)
detailed_placement

# Repair setup and hold with the real tree
# Scan flops may be sized and may go to LVT where a path needs it, never to
# SLVT, as in the setup repair after the shift hold repair (flow/cts_setup.tcl).
set_dont_use [concat [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*] $::env(CTS_DONT_USE_FLOPS)]
estimate_parasitics -placement
set hold_args [expr {$::env(HOLD_REPAIR_MISSED_ONLY) ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing_helper {*}$hold_args
detailed_placement
check_placement -verbose
