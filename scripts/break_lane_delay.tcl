# Lane delay removal for the capture report's bad-input run

read_db $::env(BREAK_DESIGN_IN)
set block [ord::get_db_block]
set inst [$block findInst $::env(BREAK_INSTANCE)]
if {$inst eq "NULL"} { utl::error FLW 951 "No instance $::env(BREAK_INSTANCE)" }

# Join the cell's loads to its input net
set input [[$inst findITerm A] getNet]
set output [[$inst findITerm Y] getNet]
set moved 0
foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
    incr moved
}
puts "Moved $moved loads from [$output getName] to [$input getName]"

# Remove the cell, which the flow kept from repair by a dont-touch
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
$output setDoNotTouch 0
odb::dbNet_destroy $output
write_db $::env(BREAK_DESIGN_OUT)
puts "Wrote $::env(BREAK_DESIGN_OUT) without $::env(BREAK_INSTANCE)"
