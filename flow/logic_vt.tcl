# Logic threshold voltage recovery

# An SLVT cell has its LVT twin's footprint and pin shapes, so a swap on the routed database
# keeps every wire. Cells go from SLVT to LVT, the one with most setup slack first, until the
# share of SLVT cells reaches LOGIC_VT_SHARE_PCT. A swap stays only where every path through
# the cell keeps the setup margin at SS and the hold margin at FF, or the hold that it had.
proc cell_worst_slacks {inst} {
    set setup inf
    set hold inf
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set pin_setup [get_property $pin slack_max]
        set pin_hold [get_property $pin slack_min]
        if {[string is double -strict $pin_setup]} {
            set setup [expr {min($setup, $pin_setup)}]
        }
        if {[string is double -strict $pin_hold]} {
            set hold [expr {min($hold, $pin_hold)}]
        }
    }
    list $setup $hold
}

set setup_margin $::env(LOGIC_VT_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set share_target $::env(LOGIC_VT_SHARE_PCT)

# List the SLVT cells, least critical first
set cells 0
set slvt 0
set clock_cells 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL|fake)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
    }

    # Leave the clock muxes and gates alone, since a slower clock path moves skew and hold
    set on_clock 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {$on_clock} {
        incr clock_cells
        continue
    }
    set twin [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
    if {$twin eq "NULL"} {
        utl::error FLW 945 "Logic VT: $master has no LVT twin"
    }
    lassign [cell_worst_slacks $inst] setup hold
    if {$setup eq "inf"} {
        continue
    }
    lappend candidates [list $setup $hold $inst $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
set goal [expr {int(floor($cells * $share_target / 100.0))}]
puts [format "Logic VT: %d SLVT cells of %d, %d of them timed, %d on clock paths left out, %d to go to reach %.1f%%" \
    $slvt $cells [llength $candidates] $clock_cells [expr {max(0, $slvt - $goal)}] $share_target]

# Swap each one and keep the swap where the margins hold
set kept 0
set tried 0
foreach entry $candidates {
    if {$slvt - $kept <= $goal} {
        break
    }
    lassign $entry setup_before hold_before inst twin
    if {$setup_before < $setup_margin} {
        break
    }
    set slvt_master [$inst getMaster]
    $inst swapMaster $twin
    incr tried
    lassign [cell_worst_slacks $inst] setup_after hold_after
    if {$setup_after >= $setup_margin && $hold_after >= min($hold_margin, $hold_before)} {
        incr kept
    } else {
        $inst swapMaster $slvt_master
    }
}
puts [format "Logic VT: %d of %d tried SLVT cells swapped to LVT, %d SLVT cells stay (%.2f%%)" $kept $tried \
    [expr {$slvt - $kept}] [expr {100.0 * ($slvt - $kept) / $cells}]]
