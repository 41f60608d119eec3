# Lane delay removal for the capture report's bad-input run

read_db $::env(BREAK_DESIGN_IN)
set block [ord::get_db_block]
set lane $::env(BREAK_LANE)
puts "Removing the lane delay cell of $lane from $::env(BREAK_DESIGN_IN)"

# Find the delay cell behind the lane's port buffer
set port [$block findBTerm $lane]
if {$port eq "NULL"} { utl::error FLW 1101 "No port $lane" }
set port_net [$port getNet]
set buffers {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend buffers [$iterm getInst] }
}
if {[llength $buffers] != 1} { utl::error FLW 1102 "$lane drives [llength $buffers] cells, not its port buffer alone" }
set delays {}
set buffer_net [[[lindex $buffers 0] findITerm Y] getNet]
foreach iterm [$buffer_net getITerms] {
    if {[$iterm isInputSignal] && [string match lane_delay_* [[$iterm getInst] getName]]} {
        lappend delays [$iterm getInst]
    }
}
if {[llength $delays] != 1} { utl::error FLW 1103 "$lane has [llength $delays] lane delay cells behind its port buffer, not 1" }
set inst [lindex $delays 0]
set input [[$inst findITerm A] getNet]
set output [[$inst findITerm Y] getNet]
puts "Lane delay cell [$inst getName] ([[$inst getMaster] getName]) from [$input getName] to [$output getName]"

# Lift dont_touch from every cell and net that the edit changes
# The flow keeps the lane's chain cells, the trim cell among them, and in later releases their
# nets dont_touch, and the database then refuses to move a pin (ODB-0370). Only this copy
# loses the marks, and the cells that stay get theirs back.
set loads {}
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
}
if {![llength $loads]} { utl::error FLW 1104 "The lane delay cell of $lane drives nothing" }
set kept {}
foreach object [concat [list $inst $input $output] [lmap iterm $loads { $iterm getInst }]] {
    if {[$object isDoNotTouch]} {
        lappend kept $object
        $object setDoNotTouch 0
    }
}
puts "Lifted dont_touch from [llength $kept] cells and nets: [join [lmap object $kept { $object getName }] {, }]"

# Join the cell's loads to its input net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
    puts "Moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$output getName] to [$input getName]"
}

# Remove the cell and its output net
odb::dbInst_destroy $inst
odb::dbNet_destroy $output

# Mark the kept cells and the input net again
foreach object $kept {
    if {$object ne $inst && $object ne $output} { $object setDoNotTouch 1 }
}
write_db $::env(BREAK_DESIGN_OUT)
puts "Wrote $::env(BREAK_DESIGN_OUT) without the lane delay cell of $lane"
