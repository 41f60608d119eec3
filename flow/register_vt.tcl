# Register threshold voltage recovery

# An RVT register has its LVT twin's footprint and pin shapes, so a swap on the routed
# database keeps every wire. A swap stays only where every path through the register keeps
# the setup margin at SS and the hold margin at FF, or the hold that it had before.
proc register_worst_slacks {inst} {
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

set setup_margin $::env(REGISTER_VT_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# List the LVT registers, least critical first
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)\S*_ASAP7_75t_L$} $master]} {
        continue
    }
    set twin [[ord::get_db] findMaster [regsub {_L$} $master _R]]
    if {$twin eq "NULL"} {
        utl::error FLW 941 "Register VT: $master has no RVT twin"
    }
    lassign [register_worst_slacks $inst] setup hold
    lappend candidates [list $setup $hold $inst $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "Register VT: [llength $candidates] LVT registers"

# Swap each one and keep the swap where the margins hold
set kept 0
set report [open $::env(REPORTS_DIR)/5_4_register_vt.rpt w]
puts $report "# register master setup_before_ps hold_before_ps setup_after_ps hold_after_ps result"
foreach entry $candidates {
    lassign $entry setup_before hold_before inst twin
    set lvt [$inst getMaster]
    if {$setup_before < $setup_margin} {
        puts $report [format "%s %s %.1f %.1f - - stays" [$inst getName] [$lvt getName] $setup_before $hold_before]
        continue
    }
    $inst swapMaster $twin
    lassign [register_worst_slacks $inst] setup_after hold_after
    if {$setup_after >= $setup_margin && $hold_after >= min($hold_margin, $hold_before)} {
        incr kept
        set result swapped
    } else {
        $inst swapMaster $lvt
        set result stays
    }
    puts $report [format "%s %s %.1f %.1f %.1f %.1f %s" [$inst getName] [$lvt getName] $setup_before $hold_before \
        $setup_after $hold_after $result]
}
close $report
puts "Register VT: $kept of [llength $candidates] LVT registers swapped to RVT,\
    [expr {[llength $candidates] - $kept}] stay LVT (5_4_register_vt.rpt)"
