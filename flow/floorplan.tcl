# Outline from the netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, with flops at their scan size
# The DFFASRHQNx1 reset synchronizers stay plain flops.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFF* $name] && ![string match DFFASR* $name]} {
        set cell_area [expr {$cell_area + $area * $::env(SCAN_FLOP_GROWTH)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the target utilization, long side east-west
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION_TARGET)}]
set site_width 0.054
set row_height 0.27
set sites [expr {round(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width)}]
set rows [expr {round($core_area / ($sites * $site_width) / $row_height)}]
# Keep the outline of RTL freeze once it is set
if {[info exists ::env(FROZEN_SITES)] && [info exists ::env(FROZEN_ROWS)]} {
    set sites $::env(FROZEN_SITES)
    set rows $::env(FROZEN_ROWS)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um (%d sites, %d rows), %.1f%% full" \
    $cell_area $macro_area $core_width $core_height $sites $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
