# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Make an inclusive region with one box and put the matching instances in it
proc make_region {name box pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 911 "Region $name matches no instance ($pattern)"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "Region %-14s %5d cells in %.3f %.3f %.3f %.3f" $name $count \
        {*}[lmap value $box { expr {double($value) / $dbu} }]]
}

# Area of the instances that match, in dbu squared
proc area_of {pattern} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $area
}

# Capture units, west column beside their lanes
set capture_right [expr {$core_left + round(0.06 * [$core dx])}]
make_region capture_a [list $core_left $core_middle $capture_right $core_top] u_capture_a.*
make_region capture_b [list $core_left $core_bottom $capture_right $core_middle] u_capture_b.*

# Bus stages, in bands under the north pins and over the south pins
# A band spans the mbus pins and is deep enough to hold its stage at the target utilization
# with scan flops.
set pin_xs {}
foreach bterm [$block getBTerms] {
    if {[string match mbus_in* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_xs [$box xMin] [$box xMax] }
        }
    }
}
set band_left [tcl::mathfunc::min {*}$pin_xs]
set band_right [tcl::mathfunc::max {*}$pin_xs]
foreach {stage pattern} {1 u_mbus_pipe.stage1* 2 u_mbus_pipe.stage2*} {
    set area [expr {[area_of $pattern] * $::env(SCAN_FLOP_GROWTH) * 100.0 / $::env(CORE_UTILIZATION_TARGET)}]
    set depth [expr {int(ceil($area / ($band_right - $band_left) / $row_height)) * $row_height}]
    if {$stage == 1} {
        make_region bus_stage_1 [list $band_left [expr {$core_top - $depth}] $band_right $core_top] $pattern
    } else {
        make_region bus_stage_2 [list $band_left $core_bottom $band_right [expr {$core_bottom + $depth}]] $pattern
    }
}
