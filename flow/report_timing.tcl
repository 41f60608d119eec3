# Placed timing by clock

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)
estimate_parasitics -placement

# Sum the negative slack of one clock's endpoints from the end report
proc clock_slack {clock} {
    with_output_to_variable text {
        report_checks -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 \
            -format end -digits 2
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    list $worst $total $failing
}

puts "Setup at the slow corner, by clock"
puts [format "%-10s %10s %12s %8s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    lassign [clock_slack $clock] worst total failing
    puts [format "%-10s %10s %12.1f %8d" $clock $worst $total $failing]
}

puts "\nWorst paths by clock"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 1
    report_checks -path_delay max -path_group $clock -group_path_count 1 -digits 1 -fields {fanout cap slew}
}

puts "\nHold, worst endpoints"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
