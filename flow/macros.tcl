# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Find a macro by master and instance name, and fail if it is missing
# The database keeps the netlist's escapes before brackets, so drop them before matching.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Place a macro with its lower left corner at x y, with a halo
# The fakeram and fakeregfile pins all lie on the west edge in R0, so MY turns them east.
proc put_macro {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Move the origin into the core onto the M4 track grid, which the pins follow,
    # or the router finds no access point on them
    set pitch [expr {round(0.048 * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set offset [expr {$y_dbu % $pitch}]
    if {$offset} {
        set die [$block getDieArea]
        if {$y_dbu < ([$die yMin] + [$die yMax]) / 2} {
            incr y_dbu [expr {$pitch - $offset}]
        } else {
            incr y_dbu [expr {-$offset}]
        }
        set y [expr {double($y_dbu) / $dbu}]
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    puts [format "Macro %-52s %-18s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Delay lines, stitcher column, carrier A north and carrier B south
# Their pins face east into the stitcher.
# Start each column on the site grid
proc column_start {core_left core_width share} {
    expr {$core_left + ceil($share * $core_width / 0.054) * 0.054}
}

set stitcher_left [column_start $core_left $core_width 0.06]
set regfile_a [find_macro fakeregfile_64x64 u_stitcher.u_chain_a.*]
set regfile_b [find_macro fakeregfile_64x64 u_stitcher.u_chain_b.*]
put_macro $regfile_a $stitcher_left [expr {$core_top - [lindex [size_of $regfile_a] 1]}] MY
put_macro $regfile_b $stitcher_left $core_bottom MY

# Capture memories, east column
# Each row holds two back-to-back 256x32 pairs and one 256x64. The pin edges that face each
# other are 5.4 um apart, which leaves 3.24 um of rows between the halos for about five hold
# buffers on each of the 75 pins of both macros at 40% density.
set channel 5.4
set east_left [column_start $core_left $core_width 0.57]
set row_blockages {}
foreach {row first last symbol} {north 0 3 0 south 4 7 1} {
    set x $east_left
    set samples {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend samples [find_macro fakeram7_256x32 "u_calibrator.u_sample_capture.g_macro\\\[$index\\\].*"]
    }
    set symbol_macro [find_macro fakeram_256x64 "u_calibrator.u_symbol_capture.g_macro\\\[$symbol\\\].*"]
    lassign [size_of [lindex $samples 0]] sample_width sample_height
    lassign [size_of $symbol_macro] symbol_width symbol_height

    set y [expr {$row eq "north" ? $core_top - $sample_height : $core_bottom}]
    foreach {west east} $samples {
        put_macro $west $x $y R0
        put_macro $east [expr {$x + $sample_width}] $y MY
        set x [expr {$x + 2 * $sample_width + $channel}]
        lappend row_blockages [list $row [expr {$x - $channel}] $x $sample_height]
    }
    set y [expr {$row eq "north" ? $core_top - $symbol_height : $core_bottom}]
    put_macro $symbol_macro $x $y R0
}

# Keep the placer's logic out of the channels and their mouths, so that the hold buffers
# and the pin escapes have room. The blockages are soft, so repair can still use them.
set mouth 5.4
foreach blockage $row_blockages {
    lassign $blockage row left right height
    if {$row eq "north"} {
        set region [list $left [expr {$core_top - $height - $mouth}] $right $core_top]
    } else {
        set region [list $left $core_bottom $right [expr {$core_bottom + $height + $mouth}]]
    }
    create_blockage -region $region -soft
    puts "Soft blockage [format {%.3f %.3f %.3f %.3f} {*}$region]"
}
