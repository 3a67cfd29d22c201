# Bad input for scripts/layout_rules.tcl: a signal wire along a reserved track, with a via landing on it
# CASE_INPUT=GOOD.odb CASE_OUTPUT=BAD.odb openroad -exit -no_init tests/cases/layout_rules_reserved.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Reserved layer, the one obstructed across the die
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { ([$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]) || ([$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]) } {
    dict incr obstructed [[$box getTechLayer] getName]
  }
}
set layer_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $obstructed] 0]
set layer [$tech findLayer $layer_name]
set below [$tech findRoutingLayer [expr { [$layer getRoutingLevel] - 1 }]]
foreach candidate [$tech getVias] {
  if { [$candidate getBottomLayer] eq $below && [$candidate getTopLayer] eq $layer } {
    set via $candidate
    break
  }
}

# A track of index 4k near the middle of the die
set grid [$block findTrackGrid $layer]
set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
set tracks [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
set track [lindex $tracks [expr { 4 * ([llength $tracks] / 8) }]]
set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set y [expr { ([$die yMin] + [$die yMax]) / 2 }]
if { $horizontal } {
  set start [list $x $track]
  set end [list [expr { $x + 10 * $dbu }] $track]
} else {
  set start [list $track $y]
  set end [list $track [expr { $y + 10 * $dbu }]]
}

foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 } {
    break
  }
}
set encoder [odb::dbWireEncoder]
if { [$net getWire] eq "NULL" } {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath $below ROUTED
$encoder addPoint {*}$start
$encoder addTechVia $via
$encoder addPoint {*}$end
$encoder end
puts "[$net getName]: [$via getName] and 10 um of $layer_name on the track at [expr { $track / double($dbu) }] um"

write_db $::env(CASE_OUTPUT)
