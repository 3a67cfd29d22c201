# Faults for scripts/check_floorplan.tcl, which must then fail on each of them:
# a hold-buffer SRAM turned to face its neighbour's back, in_data[0] moved to
# the north edge, and one scan flop's SI cut from its chain.

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY" } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    break
  }
}

set bterm [$block findBTerm "in_data\[0\]"]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr { 10 * $dbu }] [expr { [$die yMax] - $dbu / 4 }] \
  [expr { 10 * $dbu + 24 * $dbu / 1000 }] [$die yMax]
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    [$inst findITerm SI] disconnect
    break
  }
}
