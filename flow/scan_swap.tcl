# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Map every plain flop to its RVT scan twin. The floorplan repair step can move flops to LVT
# or SLVT, and the swap takes them back to RVT, the only flop flavour the layout allows.
set scan_twins {}
foreach vt {R L SL} {
    foreach size {1 2 3} {
        dict set scan_twins DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_R
        dict set scan_twins DFFLQNx${size}_ASAP7_75t_$vt SDFLx${size}_ASAP7_75t_R
    }
}

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    utl::error FLW 801 "Scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Swap each plain flop for its twin under the same name
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        if {[string match DFF* $master_name]} {
            dict incr kept $master_name
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    if {$twin eq "NULL"} {
        utl::error FLW 802 "Scan swap: no master [dict get $scan_twins $master_name]"
    }

    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set attributes [list [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
    set parent [$inst getModule]

    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] disconnect
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    lassign $attributes orient location status
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$parent ne "NULL" && $parent ne [$block getTopModule]} {
        $parent addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    dict incr swapped $master_name
}

# Report the swap
set total 0
dict for {master count} $swapped {
    puts [format "Scan swap: %6d %s to %s" $count $master [dict get $scan_twins $master]]
    incr total $count
}
puts [format "Scan swap: %6d flops swapped" $total]
dict for {master count} $kept {
    puts [format "Scan swap: %6d %s kept without scan" $count $master]
}
if {$total == 0} {
    utl::error FLW 803 "Scan swap: no flop was swapped"
}
