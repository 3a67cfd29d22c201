# Bad input for scripts/layout_rules.tcl: 20 um of the core_clk trunk net on M2, away from its pins
# CASE_INPUT=GOOD.odb CASE_OUTPUT=BAD.odb openroad -exit -no_init tests/cases/layout_rules_trunk.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set net [[$block findBTerm core_clk] getNet]

# On an M2 track in the middle of the core
set layer [[ord::get_db_tech] findLayer M2]
set tracks [[$block findTrackGrid $layer] getGridY]
set y [lindex $tracks [expr { [llength $tracks] / 2 }]]
set x [expr { ([$core xMin] + [$core xMax]) / 2 }]

set encoder [odb::dbWireEncoder]
if { [$net getWire] eq "NULL" } {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr { $x + 20 * $dbu }] $y
$encoder end
puts "[$net getName]: 20 um of M2 at y [expr { $y / double($dbu) }] um"

write_db $::env(CASE_OUTPUT)
