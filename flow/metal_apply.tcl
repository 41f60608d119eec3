# Spare rewiring of the metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_start.odb 5_start.sdc

set block [ord::get_db_block]
source $::env(METAL_PATCH)

# Find an instance under its name, with or without escaped brackets
proc metal_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 961 "Metal ECO: no instance $name"
    }
    return $inst
}

# Count the cells, to show that the patch adds and removes none
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Move each pin to its net
set created 0
foreach connection $metal_connections {
    lassign $connection name pin net_name
    set inst [metal_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 962 "Metal ECO: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match metal_* $net_name]} {
            utl::error FLW 963 "Metal ECO: no net $net_name in the start layout"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr created
    }
    set old [$iterm getNet]
    # Spares and their tie nets are dont_touch, so lift it for the move and set it again
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch false
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch true
    }
    puts "Metal ECO: $name/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> $net_name"
}

# Check that every net of the patch has one driver and a load
foreach net [$block getNets] {
    if {![string match metal_* [$net getName]]} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        utl::error FLW 964 "Metal ECO: net [$net getName] has $drivers drivers and $loads loads"
    }
}

# Check that no cell was added, removed, moved or changed
if {[llength [$block getInsts]] != $cells_before} {
    utl::error FLW 965 "Metal ECO: the cell count changed"
}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $places_before [$inst getName]]} {
        utl::error FLW 966 "Metal ECO: [$inst getName] changed from [dict get $places_before [$inst getName]] to $now"
    }
}
puts "Metal ECO: [llength $metal_connections] pins moved, $created nets created, $cells_before cells unchanged"

write_db $::env(RESULTS_DIR)/5_1_patched.odb
write_def $::env(RESULTS_DIR)/5_1_patched.def
