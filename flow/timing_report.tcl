# Stage timing summary

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Estimate or extract parasitics for the stage
switch $::env(TIMING_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
        set spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE)_timing.spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    }
}

# Return the worst slack, the total negative slack and the failing count of a
# path group at one corner
proc group_slack {group corner side} {
    set groups [expr {$group eq "all" ? {} : [list -path_group $group]}]
    with_output_to_variable text {
        report_checks -path_delay $side {*}$groups -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0 -format end -digits 3
    }
    with_output_to_variable worst_text {
        report_checks -path_delay $side {*}$groups -scenes $corner -group_path_count 1 \
            -endpoint_path_count 1 -format end -digits 3
    }
    set worst ""
    foreach line [split $worst_text \n] {
        if {[regexp {(-?[\d.]+) \((MET|VIOLATED)\)} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {[regexp {(-?[\d.]+) \(VIOLATED\)} $line -> slack]} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        set worst none
    }
    list $worst $total $failing
}

set summary_file $::env(REPORTS_DIR)/$::env(TIMING_STAGE)_summary.rpt
set summary [open $summary_file w]
set clocks [lmap clock [all_clocks] { get_name $clock }]
set corners $::env(CORNERS)

# Time setup at SS and hold at both corners, by clock and over all groups
puts $summary "stage $::env(TIMING_STAGE)"
foreach clock [concat $clocks all] {
    foreach {side corner} [list max [lindex $corners 0] min [lindex $corners 0] min [lindex $corners 1]] {
        lassign [group_slack $clock $corner $side] worst total failing
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $summary [format "%-6s %-10s %-5s wns %s tns %.1f failing %d" $check $clock $corner $worst $total $failing]
    }
}

# Count what the constraints leave untimed
# An input port that drives nothing yet (scan_in before the chains are
# stitched) is listed apart, since no constraint can reach it.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
set floating {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        lappend floating $name
    } else {
        lappend unconstrained $name
    }
}
puts $summary "unconstrained_endpoints [llength $unconstrained] [lrange [lsort $unconstrained] 0 9]"
puts $summary "floating_inputs [llength $floating] [lsort -dictionary $floating]"

# Count supply pins off their nets and, once routed, unrouted nets
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts $summary "unconnected_supply_pins [llength $unconnected] [lrange $unconnected 0 9]"
if {$::env(TIMING_PARASITICS) eq "extracted"} {
    puts $summary "routed [design_is_routed]"
}

# Trace the ADC capture flops up their tree to the clock mux
proc buffers_above {net} {
    set count 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match *BUF* [[$inst getMaster] getName]]} {
            break
        }
        incr count
        set net [[$inst findITerm A] getNet]
    }
    return $count
}

foreach unit {u_capture_a u_capture_b} {
    set leaves {}
    set branches {}
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^$unit\\.u_write\\.(rise_sample|fall_sample|write_word)" [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        incr flops
        set leaf [[$inst findITerm CLK] getNet]
        dict set leaves [$leaf getName] [buffers_above $leaf]
        set driver [$leaf getFirstOutput]
        if {$driver ne "NULL" && [string match *BUF* [[[$driver getInst] getMaster] getName]]} {
            dict set branches [[[$driver getInst] findITerm A] getNet] 1
        }
    }
    puts $summary [format "capture %s flops %d leaf_nets %d branch_nets %d buffers_from_mux %s" $unit $flops \
        [dict size $leaves] [dict size $branches] [lsort -unique [dict values $leaves]]]
}

# Measure the clock arrival at the registers
# The sign-off command's SDC procedure takes each register's rising-edge latency midway between
# early and late, which cancels the derates, and leaves macros and gates out.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
# The router's session counts macro clock pins among the sinks, and release 1.5 clocks its
# SRAMs ahead of their registers on purpose, so they are left out here as in make measure.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}
foreach clock $clocks {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set pins [dict filter $pins script {pin time} {
            expr {[get_property [$pin instance] ref_name] ni $macro_masters}
        }]
        set values [dict values $pins]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        puts $summary [format "arrival %-10s %-5s registers %d min %.1f max %.1f mean %.1f skew %.1f" $clock $corner \
            [llength $values] $earliest $latest [::clock_arrival::mean $pins] [expr {$latest - $earliest}]]
    }
}
close $summary

set file [open $summary_file]
puts [read $file]
close $file
