# psp_slice power grid (ORFS PDN_TCL)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid and SRAMs
# The fakeram supply pins are horizontal M4 bars across the macro, every
# 0.768 um. The M5 straps cross the macros and drop onto them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The halo is smaller than the rows' halo: the core grid has no via within it, and with equal
# halos the first row beside a tag SRAM met no strap for its width (r8e: 11 mV on VSS there).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x34} \
  -orient {R0 MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

# The M6 straps are added below, after the grid is built, so pdngen runs
# here and is then reset, and the flow's own pdngen call adds nothing.
pdngen
pdngen -reset

# Straps on M6 between the reserved tracks
# Every fourth M6 track is kept free of any wire. A strap fills the three tracks between two
# reserved ones (0.16 um), since it carries the slice's current along its length between the
# top's M7 vias; a one-track strap (r8) put about 128 ohm between two of them. VSS and VDD straps
# alternate every 10 reserved-track periods, so each net has one every 20 (5.12 um), close to the
# pitch of the M5 straps. VSS comes first, since the VDD M5 straps start above the first period. pdngen builds no via from an M5 strap to an M6 strap off its own grid, so the
# crossings get the kit's VIA56 cuts here, two on each outer track of the strap. The straps are
# the supply pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m6_pitch [expr { [lindex $m6_tracks 1] - [lindex $m6_tracks 0] }]
set half_width [expr { [$m6 getWidth] / 2 }]
set first_reserved [lindex $m6_tracks [expr { 4 * int(ceil(([$core yMin] - [lindex $m6_tracks 0]) / (4.0 * $m6_pitch))) }]]
set strap_pitch [expr { 20 * 4 * $m6_pitch }]
set cut_offset [expr { round(0.036 * [$block getDbUnitsPerMicron]) }]

set straps 0
set vias 0
foreach net_name {VSS VDD} period_offset {0 10} type {GROUND POWER} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set m5_straps {}
  foreach box [$swire getWires] {
    if { ![$box isVia] && [$box getTechLayer] == $m5 && [$box getWireShapeType] eq "STRIPE" } {
      lappend m5_straps $box
    }
  }

  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM

  set y [expr { $first_reserved + 4 * $period_offset * $m6_pitch }]
  for { } { $y + 3 * $m6_pitch + $half_width < [$core yMax] } { incr y $strap_pitch } {
    set low [expr { $y + $m6_pitch - $half_width }]
    set high [expr { $y + 3 * $m6_pitch + $half_width }]
    set crossings {}
    foreach strap $m5_straps {
      if { $low > [$strap yMin] && $high < [$strap yMax] } {
        lappend crossings [expr { ([$strap xMin] + [$strap xMax]) / 2 }]
      }
    }
    # A strap below the ends of the M5 straps would float.
    if { [llength $crossings] == 0 } {
      continue
    }

    odb::dbSBox_create $swire $m6 [$core xMin] $low [$core xMax] $high STRIPE $odb::dbSBox_HORIZONTAL
    odb::dbBox_create $pin $m6 [$core xMin] $low [$core xMax] $high
    incr straps
    foreach x $crossings {
      foreach track {1 3} {
        foreach side {-1 1} {
          odb::dbSBox_create $swire $via [expr { $x + $side * $cut_offset }] [expr { $y + $track * $m6_pitch }] STRIPE
          incr vias
        }
      }
    }
  }
}
utl::info FLW 940 "$straps M6 straps joined to M5 by $vias VIA56 cuts."
