# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow sources hooks inside a proc, so shared values live in the global namespace.
set ::scan_clock_ports {core_clk adc_a_clk adc_b_clk bus_clk}
set ::scan_domain_of_net [dict create]
set core_chains 13

# Return the pins of a net or instance in one direction
proc pins_of {object direction} {
    set pins {}
    foreach iterm [$object getITerms] {
        if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Return the output pin that drives a net, or the input port
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    set drivers [pins_of $net out]
    if {$drivers eq ""} {
        return {}
    }
    return [list pin [lindex $drivers 0]]
}

# Return the connected signal inputs of an instance
proc signal_inputs {inst} {
    lmap iterm [pins_of $inst in] { if {[$iterm getNet] ne "NULL"} { set iterm } else continue }
}

# Find the functional clock port behind a net, through buffers only
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return [expr {$object in $::scan_clock_ports ? $object : ""}]
        }
        set inputs [signal_inputs [$object getInst]]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Trace a clock pin back to its test clock mux, through buffers, inverters and clock gates.
# The mux is the first cell with more than one input, and its functional clock input names the
# domain, since synthesis does not keep the mux instance names.
proc clock_domain {net} {
    set path {}
    set domain ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        set name [$net getName]
        if {[dict exists $::scan_domain_of_net $name]} {
            set domain [dict get $::scan_domain_of_net $name]
            break
        }
        lappend path $name
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            break
        }
        set inst [$object getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        foreach iterm $inputs {
            set port [clock_port_of [$iterm getNet]]
            if {$port ne ""} {
                set domain $port
                break
            }
        }
        break
    }
    foreach name $path {
        dict set ::scan_domain_of_net $name $domain
    }
    return $domain
}

# Order flops in bands of eight rows, alternating direction, so that each link is short
proc snake_order {flops} {
    set band 2.16
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $flop]
    }
    set sorted [lsort -real -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted { lindex $item 2 }]
}

proc is_sync_first_stage {name} {
    string match {*_sync.stage1*} $name
}

# Move the last flop that is no synchronizer first stage to the end of the chain
proc end_on_plain_flop {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_sync_first_stage [lindex $chain $index 0]]} {
            set flop [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $flop]]
        }
    }
    utl::error FLW 811 "Scan stitch: a chain holds only synchronizer first stages"
}

# Sort every scan flop by domain and edge
set ::scan_flops [dict create]
set unknown 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        utl::warn FLW 812 "Scan stitch: no clock domain for [$inst getName]"
        incr unknown
        continue
    }
    set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
    lassign [$inst getLocation] x y
    dict lappend ::scan_flops $domain,$edge [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {$unknown > 0} {
    utl::error FLW 813 "Scan stitch: $unknown scan flops have no clock domain"
}
foreach key [lsort [dict keys $::scan_flops]] {
    puts [format "Scan stitch: %-14s %6d flops" $key [llength [dict get $::scan_flops $key]]]
}

proc flops_of {domain edge} {
    if {[dict exists $::scan_flops $domain,$edge]} {
        return [dict get $::scan_flops $domain,$edge]
    }
    return {}
}

# Build chains 0 to 2, falling-edge flops first
set chains {}
foreach domain {adc_a_clk adc_b_clk bus_clk} {
    lappend chains [concat [snake_order [flops_of $domain fall]] [snake_order [flops_of $domain rise]]]
}

# Split core_clk into horizontal bands of equal count, one chain each. A chain runs west along
# the upper half of its band and back east along the lower half, so that both of its ends lie
# near the scan ports on the east edge, which func mode times at the core_clk port budgets.
if {[llength [flops_of core_clk fall]] > 0} {
    utl::error FLW 814 "Scan stitch: core_clk has falling-edge flops, which the bands do not order"
}
set core [lsort -real -index 2 [flops_of core_clk rise]]
set total [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band [lrange $core [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
    set middle [expr {[llength $band] / 2}]
    set lower [lsort -real -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $band $middle end]]
    lappend chains [concat $upper $lower]
}

set chains [lmap chain $chains { end_on_plain_flop $chain }]

# Return the net an input port drives, past its port buffer
proc input_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
        return $net
    }
    set loads [pins_of $net in]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        set output [lindex [pins_of $inst out] 0]
        if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    return $net
}

# Check that a net is tied off, directly or through buffers
proc check_tied_path {net what} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [lindex [pins_of $net out] 0]
        if {$driver eq ""} {
            utl::error FLW 815 "Scan stitch: $what has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            return
        }
        if {![string match BUF* $master]} {
            utl::error FLW 816 "Scan stitch: $what is driven by [$inst getName], not a tie"
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    utl::error FLW 817 "Scan stitch: $what has no tie within eight buffers"
}

# Remove a net that nothing reads any more, with the buffers and tie cells that drive only it
proc drop_unread {net} {
    if {[llength [pins_of $net in]] > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach driver [pins_of $net out] {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            continue
        }
        set inputs [signal_inputs $inst]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_unread [$input getNet]
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Drive an output port from a net through a buffer of its own. The RTL ties every scan_out low,
# and the ports can share one tied net, so each port is taken off it first.
proc drive_output_port {name net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $name]
    set tied_net [$bterm getNet]
    if {$tied_net ne "NULL"} {
        check_tied_path $tied_net $name
        $bterm disconnect

        # A tied net that keeps the port's name and other loads would be read as the port again
        # in a Verilog netlist, so it is renamed.
        if {[$tied_net getName] eq $name} {
            $tied_net rename "scan_tie_[string map {[ {} ] {}} $name]"
        }
        drop_unread $tied_net
    }

    set suffix [string map {[ {} ] {}} $name]
    set port_net [odb::dbNet_create $block "scan_out_net_$suffix"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$suffix"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
}

# Return the net on a flop's QN, making one if the output is open
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance cell edge clock"
set domains [concat adc_a_clk adc_b_clk bus_clk [lrepeat $core_chains core_clk]]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set previous [input_port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop [lindex $chains $chain] {
        lassign $flop name x y
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
        set master [[$inst getMaster] getName]
        set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
        puts $chain_file "$chain $position [string map {\\ {}} $name] $master $edge [lindex $domains $chain]"
        incr position
    }
    drive_output_port "scan_out\[$chain\]" $previous $x $y
    puts [format "Scan stitch: chain %2d %-9s %5d flops" $chain [lindex $domains $chain] $position]
}
close $chain_file
puts "Scan stitch: wrote $::env(RESULTS_DIR)/scan_chains.txt"
