# Routed timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
set held [expr {[info exists ::env(ECO_HELD_NETS)] && $::env(ECO_HELD_NETS)}]
set finish [expr {$held && [info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "finish"}]
if {$finish} {
    load_design 5_4_eco.odb 5_4_eco.sdc
} else {
    load_design 5_route.odb 5_route.sdc
}
set_propagated_clock [all_clocks]

# Read the routed parasitics at every corner
# ASAP7 has one set of extraction rules, so both corners get the same SPEF.
proc read_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Count the cells that are not filler, decap or tap cells
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc print_slack {label} {
    foreach corner $::env(CORNERS) {
        puts [format "ECO %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

# Extract the held-net route of the repair, time it and take the registers back to RVT
if {$finish} {
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_parasitics $spef
    print_slack end
    if {$::env(REGISTER_VT_RECOVERY)} {
        source $::env(REGISTER_VT_TCL)
        print_slack "after register VT"
    }
    if {[info exists ::env(LOGIC_VT_RECOVERY)] && $::env(LOGIC_VT_RECOVERY)} {
        source $::env(LOGIC_VT_TCL)
        print_slack "after logic VT"
    }
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
    write_def $::env(RESULTS_DIR)/5_4_eco.def
    puts "ECO: wrote 5_4_eco.odb and 5_4_eco.def"
    exit
}

# Time the routed design with the route stage's extraction
# Extracting here would drop the router's patches from the database that this
# stage writes.
set start_spef $::env(RESULTS_DIR)/5_route_timing.spef
if {![file exists $start_spef]} {
    utl::error FLW 931 "$start_spef is missing: run the route stage's timing report first"
}
read_parasitics $start_spef
print_slack start

# Compare against the margins, which are 0 unless a run asks for more
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$held} {
    source $::env(ECO_HELD_TCL)
    held_snapshot
}
if {$held} {
    set before [logic_cells]
    remove_fillers
    global_route -start_incremental

    # Swap the lane chains that the routed lane trim chose
    if {$::env(LANE_TRIM_ROUTED)} {
        set swap_list $::env(RESULTS_DIR)/lane_trim_swaps.txt
        if {![file readable $swap_list]} {
            utl::error FLW 974 "$swap_list is missing: run flow/lane_trim_select.tcl first"
        }
        set handle [open $swap_list]
        set swaps 0
        foreach line [split [string trim [read $handle]] \n] {
            if {$line eq ""} {
                continue
            }
            if {![regexp {^(\S+) (\S+)$} $line -> name cell]} {
                utl::error FLW 975 "Unreadable line in $swap_list: $line"
            }
            set inst [[ord::get_db_block] findInst $name]
            set master [[ord::get_db] findMaster $cell]
            if {$inst eq "NULL" || $master eq "NULL"} {
                utl::error FLW 976 "Lane trim: no instance $name or master $cell"
            }
            set dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $master
            $inst setDoNotTouch $dont_touch
            incr swaps
        }
        close $handle
        puts "ECO: $swaps lane cells swapped as the lane trim chose"
    }

    # Keep the repair off SLVT registers, as after the clock trees
    set_dont_use [concat [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*] $::env(CTS_DONT_USE_FLOPS)]

    # Hold every register's size where the flow asks for it
    set kept_registers {}
    if {[info exists ::env(ECO_HELD_KEEP_REGISTERS)] && $::env(ECO_HELD_KEEP_REGISTERS)} {
        foreach register [all_registers -cells] {
            set inst [[ord::get_db_block] findInst [get_full_name $register]]
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend kept_registers $inst
            }
        }
        puts "ECO: [llength $kept_registers] registers kept at their size"
    }

    # Repair by sizing and buffering, and place the new cells around the locked ones
    if {$hold_slack < $hold_margin} {
        set hold_args [expr {$::env(HOLD_REPAIR_MISSED_ONLY) ? $::env(HOLD_REPAIR_ARGS) : ""}]
        repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose {*}$hold_args
    }
    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
    }
    foreach inst $kept_registers {
        $inst setDoNotTouch 0
    }
    held_legalize
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    puts "ECO: [expr {[logic_cells] - $before}] instances added"
} elseif {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
    puts "ECO: no setup or hold violation, nothing to change"
} else {
    set before [logic_cells]

    # Make room and repair by sizing and buffering
    # Registers and the clock tree stay, so only data cells change.
    remove_fillers
    global_route -start_incremental
    if {$hold_slack < $hold_margin} {
        set hold_args [expr {$::env(HOLD_REPAIR_MISSED_ONLY) ? $::env(HOLD_REPAIR_ARGS) : ""}]
        repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose {*}$hold_args
    }
    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
    }
    detailed_placement

    # Reroute the changed nets, and every port net where the flow asks for it
    # The incremental detailed route left opens on port nets that the repair never touched, at the
    # die's edges, which extraction refuses (run X2).
    global_route -end_incremental
    if {$::env(ECO_REROUTE_PORT_NETS)} {
        set port_nets 0
        foreach bterm [[ord::get_db_block] getBTerms] {
            set net [$bterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr port_nets
            }
        }
        puts "ECO: $port_nets port nets routed again"
    }
    set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1

    # Fill the rows again and connect the new cells' supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    puts "ECO: [expr {[logic_cells] - $before}] instances added"
}

# Hand the patched layout to the held-net route
if {$held} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
    held_write 5_4
    exit
}

# Write the stage's own database, constraints and DEF
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
write_def $::env(RESULTS_DIR)/5_4_eco.def
puts "ECO: wrote 5_4_eco.odb, 5_4_eco.sdc and 5_4_eco.def"

# Time the changed design with its own extraction
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_parasitics $spef
    print_slack end
}

# Take registers back to RVT where their paths allow it, and write the stage again
if {$::env(REGISTER_VT_RECOVERY)} {
    source $::env(REGISTER_VT_TCL)
    print_slack "after register VT"
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
    write_def $::env(RESULTS_DIR)/5_4_eco.def
    puts "ECO: wrote 5_4_eco.odb and 5_4_eco.def again"
}
