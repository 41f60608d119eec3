# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_width [expr {$die_right - $die_left}]
set middle [expr {($die_bottom + $die_top) / 2}]

# Snap a coordinate to a track of the pin layer
proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Place pins in order along an edge, from a start in the given direction
proc place_row {pins edge start step} {
    upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
    set position $start
    foreach pin $pins {
        switch $edge {
            west  { place_pin -pin_name $pin -layer M4 -location [list $die_left [on_track $position 0.012 0.048]] }
            east  { place_pin -pin_name $pin -layer M4 -location [list $die_right [on_track $position 0.012 0.048]] }
            north { place_pin -pin_name $pin -layer M5 -location [list [on_track $position 0.012 0.048] $die_top] }
            south { place_pin -pin_name $pin -layer M5 -location [list [on_track $position 0.012 0.048] $die_bottom] }
        }
        set position [expr {$position + $step}]
    }
}

proc bus {name high {low 0}} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

# ADC lanes, west edge
# Each ADC clock sits in the middle of its 16 lanes, with the reset one pitch below the lanes.
set lane_pitch 0.96
foreach {adc centre} [list adc_a [expr {$middle + ($die_top - $middle) / 2}] adc_b [expr {$middle - ($middle - $die_bottom) / 2}]] {
    set pins [concat [bus ${adc}_data 15 8] ${adc}_clk [bus ${adc}_data 7 0] ${adc}_rst_n]
    place_row $pins west [expr {$centre + 8 * $lane_pitch}] -$lane_pitch
}

# East links and test ports, with core_clk in the middle of the east edge
set east_pitch 0.48
set upper [concat core_rst_n cfg_valid cfg_ready [bus cfg_data 31] sts_valid sts_ready [bus sts_data 31]]
set lower [concat soft_valid [bus soft_data 31] scan_clk test_mode scan_en [bus scan_in 15] [bus scan_out 15]]
place_row core_clk east $middle 0
place_row [lreverse $upper] east [expr {$middle + [llength $upper] * $east_pitch}] -$east_pitch
place_row $lower east [expr {$middle - $east_pitch}] -$east_pitch

# Memory bus, north and south over the equalizer column
# mbus_out bit i sits at the same x as mbus_in bit i, and bus_clk is in the middle of the bus.
set equalizer_left [expr {$die_left + 0.235 * $die_width}]
set equalizer_right [expr {$die_left + 0.57 * $die_width}]
set bus_pitch [expr {floor(($equalizer_right - $equalizer_left) / 292 / 0.048) * 0.048}]
set bus_start [expr {($equalizer_left + $equalizer_right) / 2 - 145 * $bus_pitch}]
set clock_x [expr {$bus_start + 144 * $bus_pitch}]
place_row [lreverse [bus mbus_in 143]] north $bus_start $bus_pitch
place_row {bus_clk bus_rst_n} north $clock_x $bus_pitch
place_row [lreverse [bus mbus_in 287 144]] north [expr {$clock_x + 2 * $bus_pitch}] $bus_pitch
place_row [lreverse [bus mbus_out 143]] south $bus_start $bus_pitch
place_row [lreverse [bus mbus_out 287 144]] south [expr {$clock_x + 2 * $bus_pitch}] $bus_pitch
