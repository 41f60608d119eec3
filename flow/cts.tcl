# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed. The platform's
# clock value is 51 ohm/um against 19 on M5, which overbuilds the tree.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would otherwise put the 12 macros on a tree of their own
# and clock them well before their registers. post_cts.tcl gives each pin a
# buffer of its own beside a leaf of the register tree. Where a clock gate
# drives the macro pin, the gate's clock pin is taken off instead, and the
# macro stays on the gate. post_cts.tcl then hangs the gate on the tree
# above the leaves, so that the macro's edge comes early.
set ::sram_clock_pins {}
set ::sram_clock_gates {}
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
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
            set gate_clock [$gate findITerm CLK]
            lappend ::sram_clock_gates [list [$gate getName] [[$gate_clock getNet] getName] [$inst getName] $pin]
            $gate_clock disconnect
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins and [llength $::sram_clock_gates] SRAM clock gates\
    for the tree"
if {[llength $::sram_clock_pins] + [llength $::sram_clock_gates] != 14} {
    utl::error FLW 921 "Expected 14 SRAM clock pins (12 macros, two with read and write clocks)"
}
