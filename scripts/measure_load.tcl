# Measurement session

set_thread_count $::env(NUM_CORES)

proc measure_fail {message} {
    puts "MEASURE ERROR: $message"
    exit 1
}

set design_file $::env(MEASURE_DESIGN)
if {![file readable $design_file]} { measure_fail "cannot read $design_file" }
set corner [string tolower [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : ""}]]
set out_dir [file normalize $::env(MEASURE_OUT)]
file mkdir $out_dir
set ::measure_inputs [list $design_file]

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}

# Read the layout
proc load_layout {} {
    global design_file
    puts "Reading $design_file"
    switch -- [file extension $design_file] {
        .odb {
            read_db $design_file
        }
        .def {
            read_lefs
            read_def $design_file
        }
        default { measure_fail "$design_file is neither an .odb nor a .def" }
    }
}

# Read the corner's libraries, the layout, the constraints and the parasitics
proc load_timing {} {
    global corner design_file
    switch -- $corner {
        ss { set libraries $::env(SLOW_LIB_FILES) }
        tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
        ff { set libraries $::env(FAST_LIB_FILES) }
        default { measure_fail "corner $corner is not ss, tt or ff" }
    }
    puts "Corner $corner"
    foreach library $libraries { read_liberty $library }

    if {[file extension $design_file] eq ".v"} {
        puts "Reading $design_file"
        read_lefs
        read_verilog $design_file
        link_design $::env(DESIGN_NAME)
    } else {
        load_layout
    }

    # Time functional mode as sign-off does. The flow leaves scan_en open for hold repair,
    # and the SDC holds it at 0 only without that setting.
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
    set sdc_file $::env(MEASURE_SDC)
    if {![file readable $sdc_file]} { measure_fail "cannot read $sdc_file" }
    lappend ::measure_inputs $sdc_file

    # Let the constraints take their port budgets from the tree's mean arrival
    set ::clock_tree_built 1
    puts "Reading $sdc_file"
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    source $::env(PLATFORM_DIR)/setRC.tcl
    set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
    if {$spef ne ""} {
        if {![file readable $spef]} { measure_fail "cannot read $spef" }
        puts "Reading parasitics from $spef"
        lappend ::measure_inputs $spef
        read_spef $spef
    } elseif {[file extension $design_file] eq ".v"} {
        measure_fail "a netlist needs MEASURE_SPEF"
    } else {
        puts "Estimating parasitics from the placement"
        estimate_parasitics -placement
    }
}

# Source edge time of a clock
proc edge_time {clock edge} {
    set waveform [[get_clocks $clock] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$edge eq "fall"}]]
}

# Arrivals at a pin as {clock source_edge pin_edge} -> {early late}, from the source edge
proc pin_arrivals {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set found {}
    set pattern {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)}
    foreach {match clock mark rise_early rise_late fall_early fall_late} [regexp -all -inline $pattern $text] {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set offset [edge_time $clock $edge]
        foreach {pin_edge early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
            if {$early eq "---" || $late eq "---"} continue
            dict set found [list $clock $edge $pin_edge] [list [expr {$early - $offset}] [expr {$late - $offset}]]
        }
    }
    return $found
}

# Clock latency {early late} of a register clock pin for the source edge that triggers it
proc register_latency {pin clock edge} {
    set found [dict filter [pin_arrivals $pin] key [list $clock $edge *]]
    if {[dict size $found] != 1} {
        measure_fail "[get_full_name $pin] has [dict size $found] arrivals of the $edge edge of $clock"
    }
    lindex [dict values $found] 0
}

# Register clock pins of a clock by source edge, macros apart
# all_registers returns only clock pins with a clock-to-output arc, which
# leaves out a macro's write clock (wclk of the register files), so the
# clock pins of every macro are added from the clock's own network.
proc clock_sinks {clock} {
    set sinks {}
    set seen {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set kind [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "macro" : "register"}]
            lappend sinks [list $pin $edge $kind]
            dict set seen [get_full_name $pin] 1
        }
    }

    # Add macro clock pins without a clock-to-output arc
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [get_cells [$inst getName]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[dict exists $seen [get_full_name $pin]] || ![sta::is_clock $pin]} continue
            set clocks [lsort -unique [lmap key [dict keys [pin_arrivals $pin]] { lindex $key 0 }]]
            if {$clock ni $clocks} continue
            lappend sinks [list $pin rise macro]
            dict set seen [get_full_name $pin] 1
        }
    }
    return $sinks
}

# Start a table with a line naming its generator and its inputs, and any notes after it
proc open_table {path header {notes {}}} {
    global measure_inputs
    set channel [open $path w]
    puts $channel "# Generated by scripts/[file tail [info script]] from [join $measure_inputs {, }]"
    foreach note $notes { puts $channel "# $note" }
    puts $channel [join $header ,]
    return $channel
}

# Periods of the clocks as read, for the reports' grade
proc clock_periods {} {
    set periods {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        lappend periods "$clock [format %.2f [sta::time_sta_ui [[get_clocks $clock] period]]]"
    }
    if {![llength $periods]} { measure_fail "the constraints create no clock" }
    return "Clock periods (ps): [join $periods {, }]"
}

proc format_ps {value} { format %.2f $value }
