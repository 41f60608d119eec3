# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed. The platform's
# clock value is 51 ohm/um against 19 on M5, which overbuilds the tree.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would otherwise put the 12 macros on a tree of their own
# and clock them well before their registers. post_cts.tcl gives each pin a
# buffer of its own beside a leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins for the tree"
if {[llength $::sram_clock_pins] != 14} {
    utl::error FLW 921 "Expected 14 SRAM clock pins (12 macros, two with read and write clocks)"
}
