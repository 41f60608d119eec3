# SLVT recovery on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the newest routed parasitics
# The ECO stage extracts only when it changed the design, so an older
# 5_4_eco.spef belongs to an earlier run and is passed over.
set spef $::env(RESULTS_DIR)/5_route_timing.spef
set eco_spef $::env(RESULTS_DIR)/5_4_eco.spef
if {[file exists $eco_spef] && [file mtime $eco_spef] >= [file mtime $::env(RESULTS_DIR)/5_4_eco.odb]} {
    set spef $eco_spef
}
if {![file exists $spef]} {
    utl::error FLW 941 "$spef is missing: run the route stage's timing report first"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
puts "VT recovery: timing with [file tail $spef]"

proc slack_figures {} {
    set figures {}
    foreach corner $::env(CORNERS) {
        dict set figures $corner setup [worst_slack -max -scene $corner]
        dict set figures $corner hold [worst_slack -min -scene $corner]
        dict set figures $corner tns [total_negative_slack -max -scene $corner]
    }
    return $figures
}

proc print_figures {label figures} {
    foreach corner $::env(CORNERS) {
        puts [format "VT recovery %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [dict get $figures $corner setup] [dict get $figures $corner tns] [dict get $figures $corner hold]]
    }
}

# Set the floors from the start
# A corner that already misses may not get worse, and no other may go below the margin.
set setup_margin $::env(VT_RECOVER_SETUP_MARGIN)
set start [slack_figures]
print_figures start $start
set floors {}
foreach corner $::env(CORNERS) {
    dict set floors $corner setup [expr {min($setup_margin, [dict get $start $corner setup])}]
    dict set floors $corner hold [expr {min(0.0, [dict get $start $corner hold])}]
    dict set floors $corner tns [dict get $start $corner tns]
}

proc within_floors {figures} {
    foreach corner $::env(CORNERS) {
        foreach kind {setup hold tns} {
            if {[dict get $figures $corner $kind] < [dict get $::floors $corner $kind] - 1e-3} {
                return 0
            }
        }
    }
    return 1
}

# Mark the clock network
# Its cells stay as they are, because a slower capture branch takes hold slack.
set clock_cells [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
}
set seen_nets [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen_nets [$net getId]]} {
        continue
    }
    dict set seen_nets [$net getId] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
}
puts "VT recovery: [dict size $clock_cells] clock network cells kept"

# Collect the SLVT data cells and their LVT twins
set candidates {}
set twins [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin_name]} {
        continue
    }
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $clock_cells [$inst getName]]} {
        continue
    }
    # Take the first library's cell, since each corner has its own
    set twin [lindex [get_lib_cells -quiet */$twin_name] 0]
    if {$twin eq ""} {
        continue
    }
    dict set twins $master_name [list $twin [lindex [get_lib_cells */$master_name] 0]]
    lappend candidates [list [sta::find_instance [$inst getName]] $master_name]
}
set slvt_start [llength $candidates]
puts "VT recovery: $slvt_start SLVT data cells"

# Return the worst setup slack through a cell's outputs
proc cell_slack {cell} {
    set worst 1e30
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    $pins finish
    return $worst
}

# Swap in batches, best slack first, and take back a batch that breaks a floor
# A failed batch is halved. A single cell that fails stays SLVT for good.
set batch_size $::env(VT_RECOVER_BATCH)
set swapped 0
set rejected 0
set round 0
set kept [dict create]
while {$batch_size >= 1} {
    incr round
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate cell master_name
        if {[dict exists $kept [get_full_name $cell]]} {
            continue
        }
        set slack [cell_slack $cell]
        if {$slack > $setup_margin} {
            lappend ranked [list $slack $cell $master_name]
        }
    }
    if {![llength $ranked]} {
        puts "VT recovery: no SLVT cell left above the margin"
        break
    }
    set batch [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$batch_size - 1}]]

    foreach entry $batch {
        lassign $entry slack cell master_name
        replace_cell $cell [lindex [dict get $twins $master_name] 0]
    }
    set figures [slack_figures]
    set lowest [format %.1f [lindex [lindex $batch end] 0]]
    if {[within_floors $figures]} {
        incr swapped [llength $batch]
        set done {}
        foreach entry $batch {
            dict set done [get_full_name [lindex $entry 1]] 1
        }
        set remaining {}
        foreach candidate $candidates {
            if {![dict exists $done [get_full_name [lindex $candidate 0]]]} {
                lappend remaining $candidate
            }
        }
        set candidates $remaining
        puts [format "VT recovery round %d: %d cells down to %s ps slack swapped, %d in all, setup WNS %.1f ps" \
            $round [llength $batch] $lowest $swapped [worst_slack -max]]
        set batch_size [expr {min($batch_size * 2, $::env(VT_RECOVER_BATCH))}]
    } else {
        foreach entry $batch {
            lassign $entry slack cell master_name
            replace_cell $cell [lindex [dict get $twins $master_name] 1]
        }
        if {[llength $batch] == 1} {
            dict set kept [get_full_name [lindex [lindex $batch 0] 1]] 1
            incr rejected
            if {$rejected >= $::env(VT_RECOVER_REJECTS)} {
                puts "VT recovery: $rejected single cells refused, stopping"
                break
            }
        } else {
            set batch_size [expr {[llength $batch] / 2}]
        }
        puts [format "VT recovery round %d: %d cells down to %s ps slack taken back, setup WNS would be %.1f ps" \
            $round [llength $batch] $lowest [dict get $figures [lindex $::env(CORNERS) 0] setup]]
    }
}

set end [slack_figures]
print_figures end $end
if {![within_floors $end]} {
    utl::error FLW 942 "VT recovery ended below a floor"
}
puts "VT recovery: $swapped of $slvt_start SLVT data cells swapped to LVT in $round rounds"

# Write the stage's database, constraints and DEF
write_db $::env(RESULTS_DIR)/5_5_vt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_vt.sdc
write_def $::env(RESULTS_DIR)/5_5_vt.def
puts "VT recovery: wrote 5_5_vt.odb, 5_5_vt.sdc and 5_5_vt.def"
