# Clock tree latencies

source [file dirname [info script]]/measure_load.tcl
set table_file $out_dir/clocks_$corner.csv
file delete $table_file
load_timing

# Time the tree without derates, which the insertion limit leaves out
unset_timing_derate

set capture_ports {adc_a_clk {adc_a_data[*]} adc_b_clk {adc_b_data[*]}}

set table [open_table $table_file {corner clock group pin edge early_ps late_ps}]

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set captures {}
    if {[dict exists $capture_ports $clock]} {
        foreach pin [get_fanout -from [get_ports [dict get $capture_ports $clock]] -endpoints_only] {
            dict set captures [get_full_name [get_cells -of_objects $pin]] 1
        }
    }

    set sinks [clock_sinks $clock]
    if {![llength $sinks]} { measure_fail "$clock reaches no register" }
    set late_values {}
    foreach sink $sinks {
        lassign $sink pin edge kind
        set register [get_full_name [get_cells -of_objects $pin]]
        set group [expr {[dict exists $captures $register] ? "capture" : $kind}]
        lassign [register_latency $pin $clock $edge] early late
        lappend late_values $late
        puts $table [join [list $corner $clock $group [get_full_name $pin] $edge [format_ps $early] [format_ps $late]] ,]
    }
    puts [format "%-10s %6d sinks, late latency %6.1f to %6.1f ps" $clock [llength $sinks] \
        [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values]]
}

close $table
puts "Wrote $table_file"
