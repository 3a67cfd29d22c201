# psp_top power grid (ORFS PDN_TCL)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps between the reserved tracks
# Every fourth M7 track, counted from the first of its grid, is kept free of
# any wire. A strap is 0.16 um wide and fills the three tracks between two
# reserved ones. VDD and VSS straps alternate every 10 reserved-track periods,
# so each net has one every 20 (5.12 um), as the slices' M6 supply straps do.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr { [lindex $m7_tracks 1] - [lindex $m7_tracks 0] }]
set core_x [[$block getCoreArea] xMin]
set first_reserved [lindex $m7_tracks [expr { 4 * int(ceil(($core_x - [lindex $m7_tracks 0]) / (4.0 * $m7_pitch))) }]]
set m7_width 0.16
set m7_offset [expr { ($first_reserved + 2 * $m7_pitch - $core_x) / double($dbu) }]
set m7_reserved_period [expr { 4 * $m7_pitch / double($dbu) }]
set m7_period [expr { 10 * $m7_reserved_period }]
set m7_spacing [expr { $m7_period - $m7_width }]

# The M6 straps in the die-edge margins beside the slices end at the slices, so
# every margin needs an M7 strap of each net over its rows, or pdngen adds
# repair straps there on reserved tracks. A net that the pattern misses in a
# margin gets a strap of its own at the free slot nearest the margin's middle,
# at least two periods from the pattern's straps.
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]
set margin_rows [expr { $::env(TOP_EDGE) - $::env(MACRO_ROWS_HALO_X) }]
set margin_straps {}
foreach {low high} [list 0.0 $margin_rows [expr { $die_width - $margin_rows }] $die_width] {
  set first [expr { int(ceil(($low - $m7_offset) / $m7_period)) }]
  set last [expr { int(floor(($high - $m7_offset) / $m7_period)) }]
  foreach net_name {VDD VSS} parity {0 1} {
    set found 0
    for { set index $first } { $index <= $last } { incr index } {
      set centre [expr { $m7_offset + $index * $m7_period }]
      if { $index % 2 == $parity && $centre - $m7_width / 2 >= $low && $centre + $m7_width / 2 <= $high } {
        set found 1
      }
    }
    if { $found } {
      continue
    }
    set best ""
    set middle [expr { ($low + $high) / 2 }]
    for { set slot [expr { int(ceil(($low - $m7_offset) / $m7_reserved_period)) }] } \
        { $m7_offset + $slot * $m7_reserved_period + $m7_width / 2 <= $high } { incr slot } {
      set centre [expr { $m7_offset + $slot * $m7_reserved_period }]
      set nearest [expr { $slot % 10 < 5 ? $slot % 10 : 10 - $slot % 10 }]
      if { $centre - $m7_width / 2 < $low || $nearest < 2 } {
        continue
      }
      if { $best eq "" || abs($centre - $middle) < abs($best - $middle) } {
        set best $centre
      }
    }
    if { $best eq "" } {
      utl::error FLW 942 [format "No free M7 slot for %s in the margin from %.3f to %.3f um." $net_name $low $high]
    }
    lappend margin_straps $net_name $best
  }
}

# M7 straps beside the slices' supply pins' middle
# The drop solver joins a slice's whole current to the middle of each of its supply pins, so each
# pin's share leaves the slice there, through the nearest crossings. The pattern's strap nearest
# the middle is of one net; the other net gets three more straps, two and four slots west of it and
# six slots east (pdngen drops a strap in the slot beside another net's). The five slots east of it
# stay free for the clock spine, which runs there from the band to the slices' clock pins: with
# straps there too (t20) the global router moved the spine to u_slice3 6 um west among the runs
# past the slices, which made it 61 ps later at the fast corner and cost 2,089 hold buffers. Among a
# pin's crossings all along it, where the current really leaves the slice, the straps add little.
set core_x_um [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set slice_middles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "psp_slice" } {
    continue
  }
  if { [$inst getOrient] ni {R0 MX} } {
    utl::error FLW 943 "[$inst getName] is placed [$inst getOrient], not R0 or MX."
  }
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        set middle [expr { [[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2.0 }]
        if { $middle ni $slice_middles } {
          lappend slice_middles $middle
        }
      }
    }
  }
}
set middle_straps {}
foreach middle $slice_middles {
  set nearest [expr { round(($middle / double($dbu) - $core_x_um - $m7_offset) / $m7_period) }]
  set other_net [expr { $nearest % 2 == 0 ? "VSS" : "VDD" }]
  set centre [expr { $m7_offset + $nearest * $m7_period }]
  foreach slots {-2 -4 6} {
    lappend middle_straps $other_net [expr { $centre + $slots * $m7_reserved_period }]
  }
}

# M5 straps
# The rows in the die-edge margins beside the slices are reached by M5
# alone, so the pitch is set near 5.4 um such that the first and the last
# pair of straps stand over the middle of those rows.
set margin_middle [expr { ($::env(TOP_EDGE) - $::env(MACRO_ROWS_HALO_X)) / 2 }]
set m5_offset [expr { $margin_middle - 0.096 }]
set m5_span [expr { $die_width - 2 * $margin_middle }]
set m5_pitch [expr { floor($m5_span / round($m5_span / 5.4) * 1000) / 1000 }]

# M8 straps over the slices' supply pins
# M8 carries no signals. Over a slice, an M8 strap of each net stands over each of its M6 supply
# pins, so a slice's current rises from its pins through V6 and V7 and runs along no M7 (with M8
# straps 12.5 um apart it ran up to 6 um along the 0.16 um M7 straps). At 0.96 um the straps keep
# 1.6 um apart; pdngen drops a wider one beside another net's strap without a message, which
# scripts/layout_rules.sh reports.
set m8_width 0.96
set m8_pitch 2.56
set core_y_um [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set m8_straps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "psp_slice" } {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach pin [$mpin getGeometry] {
        set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 }]
        if { [$inst getOrient] eq "MX" } {
          set y [expr { [$box yMax] - $pin_y }]
        } else {
          set y [expr { [$box yMin] + $pin_y }]
        }
        lappend m8_straps [list [expr { $y / double($dbu) - $core_y_um }] $net_name]
      }
    }
  }
}
set m8_straps [lsort -real -index 0 $m8_straps]

# Straps between the slices and at the die's edges, spread evenly over each gap, each of the
# other net from the strap below it. The first stands at least 0.5 um inside the south edge.
# pdngen stops (PDN-0185) on a strap within about its own width of the grid's north end, so the
# last keeps 2 um clear.
set core_height [expr { [[$block getCoreArea] dy] / double($dbu) }]
set m8_all {}
set below [expr { $m8_width / 2 + 0.5 - $m8_pitch }]
set below_net VSS
foreach item [concat $m8_straps [list [list [expr { $core_height - $m8_width / 2 - 2.0 + $m8_pitch }] ""]]] {
  lassign $item y net_name
  set count [expr { int(floor(($y - $below) / $m8_pitch + 1e-6)) - 1 }]
  for { set index 1 } { $index <= $count } { incr index } {
    set below_net [expr { $below_net eq "VDD" ? "VSS" : "VDD" }]
    lappend m8_all [list [expr { $below + $index * ($y - $below) / ($count + 1) }] $below_net]
  }
  if { $net_name ne "" } {
    lappend m8_all $item
  }
  set below $y
  set below_net $net_name
}

# Standard-cell grid, supply pins on M9
# The M5 and M6 straps stop at the slices, which use those layers; M7, M8 and
# M9 run over everything. The M9 straps stand 25 um apart for each rail, so
# that the chip's supply points at a 50 um pitch land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
# The offset places the centre of the first VDD strap.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr { 2 * $m7_period }] \
  -offset $m7_offset -starts_with POWER
foreach {net_name centre} [concat $margin_straps $middle_straps] {
  add_pdn_stripe -grid core -layer M7 -nets $net_name -width $m7_width -pitch [expr { 2 * $m7_period }] \
    -offset $centre -number_of_straps 1
}
foreach item $m8_all {
  lassign $item y net_name
  add_pdn_stripe -grid core -layer M8 -nets $net_name -width $m8_width -pitch 100 -offset [format %.3f $y] \
    -number_of_straps 1
}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25 -offset 5

# The pattern's last VDD strap on M9 stands 20 um from the die's east edge, so the slices' current
# near that edge ran along M8 and M7 from the west only (t13: the worst drop at slice 3's east
# edge). One more VDD strap stands beside that edge.
add_pdn_stripe -grid core -layer M9 -nets VDD -width 1.6 -pitch 25 -offset [expr { $die_width - 3.0 }] -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 to V8 cuts of pdngen's default arrays stand closer than the deck allows,
# so each connection above M6 sets its cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# A slice's supply pins are its M6 straps. The top's M7 straps cross them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells psp_slice -orient {R0 MX} -grid_over_pg_pins
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The fakeram supply pins are horizontal M4 bars across the macro. The band's
# M5 straps cross the macros and drop onto them. The halo is smaller than the
# rows' halo: the core grid has no via within it, and with equal halos the
# first row beside an SRAM met no strap for 20 um (18 mV on VSS, t13).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -orient {R0 MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

# Global routing on M7
# The router already counts the reserved tracks and the M7 straps as obstructions, so M7's
# derating is lowered from the platform's 0.25 to 0.15. The setting is kept in the database.
# At 0.25 a short global route of the band at 50% overflowed by 797 over slice 1, where the key
# broadcast to slice 0 needs M7 (t15).
set_global_routing_layer_adjustment M7 0.15
