# Held-net routing of a routed ECO

# The ECO's cells are placed with every other cell locked, and only the nets whose pins
# changed are routed again. Every other net keeps its wires as special wiring in a scratch
# DEF (scripts/metal_def.py), because the router's incremental detailed route also reroutes
# nets that the ECO never touched, and left port nets open at the die's edges (run L4).

# Record each signal net's pins and each cell's place
proc held_snapshot {} {
    set ::held_nets [dict create]
    set ::held_places [dict create]
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set ::held_nets [$net getName] [held_pins $net]
    }
    foreach inst [$block getInsts] {
        dict set ::held_places [$inst getName] [held_place $inst]
    }
}

proc held_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

# A threshold voltage swap keeps the cell's outline and pins, so it counts as no change
proc held_place {inst} {
    list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]
}

# Legalize the new and resized cells with every other cell locked
proc held_legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::held_places $name]
            && [lindex [dict get $::held_places $name] 0] eq [lindex [held_place $inst] 0]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "Held ECO: [llength $locked] cells locked during legalization"
}

# Write the patched layout, the nets to route and the cells and nets to keep
proc held_write {stem} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $::held_places $name] || [dict get $::held_places $name] ne [held_place $inst]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed [$net getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::held_nets $name] || [dict get $::held_nets $name] ne [held_pins $net]} {
            dict set changed $name 1
        }

        # Route a net that lost its wires, since the repair undoes some of its trial moves by
        # taking the net's pins off and on again
        if {[$net getWire] eq "NULL" && [llength [held_pins $net]] > 1} {
            dict set changed $name 1
        }
    }
    set names [lsort [dict keys $changed]]

    set handle [open $::env(RESULTS_DIR)/${stem}_changed_nets.txt w]
    puts $handle [join $names \n]
    close $handle
    set handle [open $::env(RESULTS_DIR)/${stem}_keep.txt w]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            puts $handle "instance [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            puts $handle "net [$net getName]"
        }
    }
    close $handle
    write_def $::env(RESULTS_DIR)/${stem}_patched.def
    puts "Held ECO: [llength $names] nets to route again, [dict size $::held_nets] signal nets before the ECO"
}
