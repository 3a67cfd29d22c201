# psp_top placement: the top's own cells fenced into the logic band (ORFS PRE_GLOBAL_PLACE_TCL and PRE_DETAIL_PLACE_TCL)

source $::env(FLOW_SCRIPTS)/mfg_rules.tcl

# Logic band
# The band is the gap between the second and third slices from the south.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "psp_slice" } {
    lappend slices [list [[$inst getBBox] yMin] $inst]
  }
}
if { [llength $slices] != 4 } {
  utl::error FLW 971 "[llength $slices] psp_slice instances found, not 4."
}
set slices [lsort -integer -index 0 $slices]
set core [$block getCoreArea]
set band_low [[[lindex $slices 1 1] getBBox] yMax]
set band_high [[[lindex $slices 2 1] getBBox] yMin]

# Band region
# Over a slice the density force is nearly zero, so without a fence the
# wirelength pulls loosely tied logic such as the counters across the slices
# and the placer diverges (GPL-0305). Port buffers, which the flow adds after
# this hook, stay free.
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion band]
if { $region eq "NULL" } {
  set region [odb::dbRegion_create $block band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $band_low [$core xMax] $band_high
  set group [odb::dbGroup_create $region band]

  set fenced 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isCore] && ![$inst isFixed] } {
      $group addInst $inst
      incr fenced
    }
  }
  utl::info FLW 972 [format "%d cells fenced into the band from y %.2f to %.2f um." \
    $fenced [expr { $band_low / double($dbu) }] [expr { $band_high / double($dbu) }]]
  return
}

# Fence lifted before legalization
# The legalizer keeps every cell outside a group out of its region, whatever
# the region's type, and repair and clock buffers join no group. The top's
# cells are in the band by now, so the fence is removed.
set fenced [llength [[$block findGroup band] getInsts]]
odb::dbGroup_destroy [$block findGroup band]
odb::dbRegion_destroy $region
utl::info FLW 973 "Band fence of $fenced cells removed ahead of legalization."
