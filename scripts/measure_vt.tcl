# Threshold voltage mix

source [file dirname [info script]]/measure_load.tcl
set table_file $out_dir/vt.csv
file delete $table_file
load_layout

set block [ord::get_db_block]
set units {u_capture_a u_capture_b u_stitcher u_symbol_path u_calibrator u_cfg_status u_mbus_pipe}
set clock_ports {core_clk adc_a_clk adc_b_clk bus_clk scan_clk}

proc is_register {master_name} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name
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

# Walk each clock from its port to the registers and macros
# Everything on the way (test muxes, tree buffers, clock gates, the SRAM pin
# buffers and the bus_clk delay) counts as a clock cell.
set clock_cells [dict create]
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        measure_fail "no clock port $port"
    }
    lappend queue [$bterm getNet]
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
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register [$master getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        lappend queue {*}[output_nets $inst]
    }
}
if {![dict size $clock_cells]} { measure_fail "the clock walk found no clock cell" }

# Return the unit a cell belongs to
# A cell that repair or the tree added carries no unit in its name, so it is
# given the first unit found among the cells it feeds.
proc unit_of {inst} {
    global units
    set name [$inst getName]
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return [expr {$unit in $units ? $unit : "top"}]
    }
    set queue [list $inst]
    set seen [dict create [$inst getId] 1]
    for {set depth 0} {$depth < 40 && [llength $queue]} {incr depth} {
        set next {}
        foreach cell $queue {
            foreach net [output_nets $cell] {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set sink [$iterm getInst]
                    if {[regexp {^(u_[a-z0-9_]+)\.} [$sink getName] -> unit] && $unit in $units} {
                        return $unit
                    }
                    if {![dict exists $seen [$sink getId]]} {
                        dict set seen [$sink getId] 1
                        lappend next $sink
                    }
                }
            }
        }
        set queue $next
    }
    return top
}

# Count standard cells by unit, kind and threshold voltage
# Taps, fill and decap are left out, as in the cell mix measurement.
set counts [dict create]
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        measure_fail "$master_name has no ASAP7 threshold voltage suffix"
    }
    set name [$inst getName]
    if {[is_register $master_name]} {
        set kind flop
    } elseif {[dict exists $clock_cells $name]} {
        set kind clock
    } elseif {[string match hold* $name] || [string match HB* $master_name]} {
        set kind hold
    } else {
        set kind logic
    }
    dict incr counts "[unit_of $inst],$kind,$vt"
}

set table [open_table $table_file {unit kind vt count}]
foreach key [lsort [dict keys $counts]] {
    puts $table "$key,[dict get $counts $key]"
}
close $table
puts [format "%d clock cells, %d taps, fill, decap and macros left out" [dict size $clock_cells] $skipped]
puts "Wrote $table_file"
