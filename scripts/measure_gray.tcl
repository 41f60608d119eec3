# Gray pointer arrival spread

source [file dirname [info script]]/measure_load.tcl
set table_file $out_dir/gray_$corner.csv
file delete $table_file
load_timing

set pointer_bits 4
set pointers {
    "u_capture_a write pointer" u_capture_a.u_read.u_write_gray_sync.stage1*
    "u_capture_a read pointer"  u_capture_a.u_write.u_read_gray_sync.stage1*
    "u_capture_b write pointer" u_capture_b.u_read.u_write_gray_sync.stage1*
    "u_capture_b read pointer"  u_capture_b.u_write.u_read_gray_sync.stage1*
}

set table [open_table $table_file {corner pointer register clock early_ps late_ps}]

foreach {pointer pattern} $pointers {
    puts "$pointer"
    set registers [get_cells -quiet $pattern]
    if {[llength $registers] != $pointer_bits} {
        measure_fail "$pattern matches [llength $registers] registers, not $pointer_bits"
    }

    # Take the data arrival at each first stage, launch clock tree included
    foreach register $registers {
        set data_pin [get_pins -of_objects $register -filter "name==D"]
        if {[llength $data_pin] != 1} { measure_fail "[get_full_name $register] has no D pin" }
        set arrivals [pin_arrivals $data_pin]
        if {![dict size $arrivals]} { measure_fail "no arrival at [get_full_name $data_pin]" }
        set clocks [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 0 }]]
        set early [tcl::mathfunc::min {*}[lmap times [dict values $arrivals] { lindex $times 0 }]]
        set late [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] { lindex $times 1 }]]
        puts [format "  %-60s %-10s early %7.1f late %7.1f ps" [get_full_name $register] [join $clocks /] $early $late]
        puts $table [join [list $corner $pointer [get_full_name $register] [join $clocks /] \
            [format_ps $early] [format_ps $late]] ,]
    }
}

close $table
puts "Wrote $table_file"
