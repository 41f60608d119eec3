# SLVT recovery on the routed database
#
# Swaps SLVT data cells to their LVT twins, which have the same footprint and
# pins, so that no wire moves. Cells go in batches, those with the most setup
# slack first, and a batch is taken back when setup at any corner falls under
# the floor (or under its value before the stage, if that is lower), and so
# does hold, which a slower data cell should only improve. Clock cells and the cells on the ADC
# lane paths, whose delays the lane trim matched to the clock, stay as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]

# Time with the extraction of the ECO's routed layout
# A swap of twins changes no wire, so the parasitics hold for every step.
set spef $::env(RESULTS_DIR)/5_7_vt_start_timing.spef
if {![file exists $spef]} {
    utl::error FLW 971 "$spef is missing: run the timing report of 5_7_vt_start first"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set floor $::env(VT_RECOVER_SETUP_FLOOR)
set aim $::env(VT_RECOVER_SHARE)
set batch_start $::env(VT_RECOVER_BATCH)
set batch_least 8
set block [ord::get_db_block]
set db [ord::get_db]

proc is_register {name} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)} $name
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Mark every cell on the way from the given ports to a register or macro
proc walk_from {ports} {
    global block
    set marked [dict create]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 972 "VT recovery: no port $port"
        }
        lappend queue [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_register [$master getName]]} {
                continue
            }
            dict set marked [$inst getName] 1
            lappend queue {*}[output_nets $inst]
        }
    }
    return $marked
}

set kept [walk_from {core_clk adc_a_clk adc_b_clk bus_clk scan_clk}]
set clock_count [dict size $kept]
if {!$clock_count} { utl::error FLW 973 "VT recovery: the clock walk found no clock cell" }
set lane_ports {}
foreach port [$block getBTerms] {
    if {[regexp {^adc_[ab]_data\[} [$port getName]]} {
        lappend lane_ports [$port getName]
    }
}
if {[llength $lane_ports] != 32} {
    utl::error FLW 974 "VT recovery: [llength $lane_ports] ADC lane ports, expected 32"
}
set lane_cells [walk_from $lane_ports]
set kept [dict merge $kept $lane_cells]

# Count the standard cells as the SLVT share does: no taps, fill, decap or macros
proc share {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}

proc slacks {} {
    list [worst_slack -max] [worst_slack -min]
}

# List the SLVT data cells with an LVT twin, by the setup slack at their output
set candidates {}
set no_twin 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]
        || [dict exists $kept [$inst getName]]} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-2]L]
    if {$twin eq "NULL"} {
        incr no_twin
        continue
    }
    set worst ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        set worst 1e6
    }
    lappend candidates [list $worst $inst $name $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

lassign [share] slvt cells
lassign [slacks] setup_start hold_start
set setup_bar [expr {min($floor, $setup_start)}]
set hold_bar [expr {min($floor, $hold_start)}]
puts [format "VT recovery start: SLVT %d of %d cells (%.2f%%), setup WNS %.1f ps, hold WNS %.1f ps" \
    $slvt $cells [expr {100.0 * $slvt / $cells}] $setup_start $hold_start]
puts "VT recovery: [llength $candidates] SLVT data cells with an LVT twin, $no_twin without;\
    $clock_count clock cells and [dict size $lane_cells] lane cells kept"
puts "VT recovery: setup floor $setup_bar ps, hold floor $hold_bar ps, aim $aim% SLVT"

# Swap in batches, and take a batch back when it costs too much
set index 0
set batch $batch_start
set swapped 0
set taken_back 0
set steps 0
while {$index < [llength $candidates] && 100.0 * $slvt / $cells > $aim} {
    # Stop where the cells left have less slack than the floor
    if {[lindex $candidates $index 0] < $setup_bar} {
        break
    }
    set group [lrange $candidates $index [expr {$index + $batch - 1}]]
    foreach entry $group {
        if {![[lindex $entry 1] swapMaster [lindex $entry 3]]} {
            utl::error FLW 976 "VT recovery: [[lindex $entry 1] getName] did not take [[lindex $entry 3] getName]"
        }
    }
    lassign [slacks] setup hold
    incr steps
    if {$setup >= $setup_bar && $hold >= $hold_bar} {
        incr swapped [llength $group]
        incr slvt -[llength $group]
        incr index [llength $group]
        puts [format "VT recovery step %d: %d kept, setup WNS %.1f ps, hold WNS %.1f ps, SLVT %.2f%%" \
            $steps [llength $group] $setup $hold [expr {100.0 * $slvt / $cells}]]
    } else {
        foreach entry $group {
            [lindex $entry 1] swapMaster [$db findMaster [lindex $entry 2]]
        }
        puts [format "VT recovery step %d: %d taken back, setup WNS %.1f ps, hold WNS %.1f ps" \
            $steps [llength $group] $setup $hold]
        if {$batch > $batch_least} {
            set batch [expr {$batch / 2}]
        } else {
            incr taken_back [llength $group]
            incr index [llength $group]
        }
    }
}

lassign [share] slvt cells
lassign [slacks] setup hold
foreach corner $::env(CORNERS) {
    puts [format "VT recovery end %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts [format "VT recovery end: %d swapped to LVT, %d taken back for good, SLVT %d of %d cells (%.2f%%)" \
    $swapped $taken_back $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$setup < $setup_bar || $hold < $hold_bar} {
    utl::error FLW 975 "VT recovery: ends with setup $setup ps or hold $hold ps under its floors"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
puts "VT recovery: wrote 5_4_eco.odb and 5_4_eco.def"
