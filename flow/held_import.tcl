# Routed database of a held-net ECO, from the spliced DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(HELD_SPLICED_DEF)

# Connect every cell's supply pins again, since DEF lists no filler on its supply net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Mark the cells and nets that the flow keeps, which DEF does not carry
set block [ord::get_db_block]
set kept 0
set handle [open $::env(HELD_KEEP)]
foreach line [split [read $handle] \n] {
    if {[regexp {^instance (\S+)$} $line -> name]} {
        set object [$block findInst $name]
    } elseif {[regexp {^net (\S+)$} $line -> name]} {
        set object [$block findNet $name]
    } elseif {[string trim $line] eq ""} {
        continue
    } else {
        utl::error FLW 972 "Unreadable line in $::env(HELD_KEEP): $line"
    }
    if {$object eq "NULL"} {
        utl::error FLW 973 "Held ECO: $name of $::env(HELD_KEEP) is not in the spliced layout"
    }
    $object setDoNotTouch true
    incr kept
}
close $handle
puts "Held ECO: $kept cells and nets kept as before"
write_db $::env(RESULTS_DIR)/$::env(HELD_ODB)
write_def $::env(RESULTS_DIR)/[file rootname $::env(HELD_ODB)].def
