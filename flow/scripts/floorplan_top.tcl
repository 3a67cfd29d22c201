# psp_top floorplan: slices, band SRAMs, channel blockages and pins (ORFS MACRO_PLACEMENT_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_width [expr { [$core dx] / double($dbu) }]

# Slices and SRAMs by master
# Slices are the psp_slice instances, numbered by the digit in their name
# (u_slice2). The band's SRAMs are the two fakeram7_128x64, taken in name order.
array set slice {}
array set sram_by_name {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "psp_slice" } {
    if { ![regexp {slice\D{0,2}(\d)} $name match stream] || [info exists slice($stream)] } {
      utl::error FLW 960 "Slice instance $name has no stream number of its own."
    }
    set slice($stream) $inst
  } elseif { $master eq "fakeram7_128x64" } {
    set sram_by_name($name) $inst
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 961 "Macro $name of $master has no place in the top floorplan."
  }
}
if { [lsort [array names slice]] ne {0 1 2 3} } {
  utl::error FLW 962 "Slices found for streams [lsort [array names slice]], not 0 to 3."
}
if { [array size sram_by_name] != 2 } {
  utl::error FLW 963 "[array size sram_by_name] fakeram7_128x64 found, not 2."
}
set srams {}
foreach name [lsort [array names sram_by_name]] {
  lappend srams $sram_by_name($name)
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-9) * $step }]
}

# Rows
# South to north: slice 0 (R0), channel, slice 1 (R0), band, slice 2 (MX),
# channel, slice 3 (MX). Mirroring turns every slice's north edge, with its
# clock, key and control pins, toward the band or toward the channel next to
# it. The band takes what the slices, channels and north strip leave.
set slice_master [$slice(0) getMaster]
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]
set channel $::env(TOP_CHANNEL)
set band_height [expr { [$core dy] / double($dbu) - 4 * $slice_height - 2 * $channel - $::env(TOP_NORTH) }]
if { $channel > 12.0 } {
  utl::error FLW 964 "Channels of $channel um are wider than 12 um."
}
if { $band_height < 21.6 + 2 * $::env(MACRO_ROWS_HALO_Y) } {
  utl::error FLW 965 [format "The band is %.2f um high, too low for its SRAMs." $band_height]
}

set x_slice [expr { $core_x + [snap_down [expr { ($core_width - $slice_width) / 2 }] 0.432] }]
set y_slice(0) $core_y
set y_slice(1) [expr { $y_slice(0) + $slice_height + $channel }]
set y_band [expr { $y_slice(1) + $slice_height }]
set y_slice(2) [expr { $y_band + $band_height }]
set y_slice(3) [expr { $y_slice(2) + $slice_height + $channel }]

# place_macro puts each slice's pins on the routing tracks, which moves a
# mirrored slice off the row grid by a fraction of a track.
foreach stream {0 1 2 3} orient {R0 R0 MX MX} {
  place_macro -macro_name [$slice($stream) getName] -location [list $x_slice $y_slice($stream)] -orientation $orient
}

# Mirrored slices on the global router's cells
# The router's cells are 0.57 um squares from the die's origin, and a cell wholly inside a slice
# has no capacity. A mirrored slice has its pins on its south edge, 0.24 um tall, so it is raised
# by whole M4 and M6 track periods (0.192 um) until the cell that holds its edge also holds some
# of the rows below and the middle of its pins. With the band at 36.72 um the edge pins of
# slices 2 and 3 fell in cells inside the slice, and the router overflowed at each of them (t15).
set gcell 0.57
set pin_middle 0.12
foreach stream {2 3} {
  set step 0
  while { 1 } {
    set edge [expr { [[$slice($stream) getBBox] yMin] / double($dbu) }]
    set phase [expr { fmod($edge, $gcell) }]
    if { $phase >= 0.05 && $phase <= $gcell - $pin_middle - 0.05 } {
      break
    }
    if { [incr step] > 3 } {
      utl::error FLW 975 [format "%s edge at %.3f um found no place on the router's cells." [$slice($stream) getName] $edge]
    }
    lassign [$slice($stream) getLocation] location_x location_y
    $slice($stream) setPlacementStatus PLACED
    $slice($stream) setLocation $location_x [expr { $location_y + round(0.192 * $dbu) }]
    $slice($stream) setPlacementStatus LOCKED
  }
  utl::info FLW 974 [format "%s edge at %.3f um, %.3f um into its routing cell." [$slice($stream) getName] $edge $phase]
}

# The lowest row's ground rail lies on the die's south edge, half outside the die, and took no
# via, so the drop analysis found the rows of the die-edge strips beside slice 0 unconnected
# (PSM-0069, run t11). Slice 0 covers the rest of that row.
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] == [[$block getDieArea] yMin] } {
    odb::dbRow_destroy $row
  }
}

# Band SRAMs
# The two round-key SRAMs stand at the east end of the band, one behind the
# other, with their pins (west edge in R0) toward the rest of the band. Beside
# an SRAM the band has 15 um of rows for horizontal wiring and only M6 over
# it, so no logic is placed beyond them: with the SRAMs in the middle of a
# 36.72 um band, the nets across the eastern one overflowed (t15). The channel
# between them holds the far SRAM's registers and leaves rows of at least 14 um
# between the row halos, so that every row gets taps.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr { [$sram_master getWidth] / double($dbu) }]
set sram_height [expr { [$sram_master getHeight] / double($dbu) }]
set sram_channel [snap_up [expr { 14.0 + 2 * $::env(MACRO_ROWS_HALO_X) }] 0.432]
set x_sram1 [expr { $core_x + [snap_down [expr { $core_width - $::env(TOP_EDGE) - $sram_width }] 0.432] }]
set x_sram0 [expr { $core_x + [snap_down [expr { $x_sram1 - $core_x - $sram_channel - $sram_width }] 0.432] }]
set y_sram [expr { $y_band + [snap_down [expr { ($band_height - $sram_height) / 2 }] 2.16] }]

place_macro -macro_name [[lindex $srams 0] getName] -location [list $x_sram0 $y_sram] -orientation R0
place_macro -macro_name [[lindex $srams 1] getName] -location [list $x_sram1 $y_sram] -orientation R0

utl::info FLW 966 [format "Top rows: slices %.2f x %.2f um, channels %.2f um, band %.2f um at y %.2f, SRAM channel %.2f um." \
  $slice_width $slice_height $channel $band_height $y_band $sram_channel]

# Band utilization
# Standard cells and the band's SRAMs over the band, as the plan defines it.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] } {
    set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
  }
}
set cell_area [expr { $cell_area / $dbu / $dbu }]
set band_area [expr { $band_height * $core_width }]
utl::info FLW 967 [format "Band utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, band %.0f um2)." \
  [expr { 100 * ($cell_area + 2 * $sram_width * $sram_height) / $band_area }] $cell_area \
  [expr { 2 * $sram_width * $sram_height }] $band_area]

# Channel blockages
# The channels between slices carry repeaters and routing only, so the
# global placer is kept out of them (soft blockages let repair buffers in).
foreach lower {0 2} {
  set y_low [expr { round(($y_slice($lower) + $slice_height) * $dbu) }]
  set y_high [expr { round($y_slice([expr { $lower + 1 }]) * $dbu) }]
  set blockage [odb::dbBlockage_create $block [$core xMin] $y_low [$core xMax] $y_high]
  $blockage setSoft
}

# Pins
set ::pin_rows {}

source [file join [file dirname [info script]] pins.tcl]

# Packet pins in line with the slices' own
# Each top pin of stream s takes the layer and height of the slice pin that
# its net reaches on the west or east edge of u_slice<s>.
foreach stream {0 1 2 3} {
  set box [$slice($stream) getBBox]
  foreach iterm [$slice($stream) getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] != 1 } {
      continue
    }
    set port [[lindex $bterms 0] getName]
    if { ![string match "in${stream}_*" $port] && ![string match "out${stream}_*" $port] } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$pin_box xMin] == [$box xMin] } {
      set edge west
    } elseif { [$pin_box xMax] == [$box xMax] } {
      set edge east
    } else {
      utl::error FLW 969 "[$slice($stream) getName]/[[$iterm getMTerm] getName] is not on the west or east edge."
    }
    set layer_name ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer_name [[$geometry getTechLayer] getName]
      }
    }
    set position [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
    place_one_pin $port $edge $layer_name $position
  }
}

# The reserved descriptor bits are tied at the top and reach no slice pin:
# each takes the place of the slice's own pin of that bit.
foreach stream {0 1 2 3} {
  set box [$slice($stream) getBBox]
  foreach iterm [$slice($stream) getITerms] {
    if { ![regexp {^out_desc\[(\d+)\]$} [[$iterm getMTerm] getName] match bit] } {
      continue
    }
    set bterm [$block findBTerm "out${stream}_desc\[$bit\]"]
    if { $bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] ne "NONE" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set edge [expr { [$pin_box xMin] == [$box xMin] ? "west" : "east" }]
    set layer_name ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer_name [[$geometry getTechLayer] getName]
      }
    }
    place_one_pin [$bterm getName] $edge $layer_name [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
  }
}

# APB on the north edge, centred
set apb_names [port_names {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}]
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set apb_half [expr { [llength $apb_names] * 4 * 0.048 / 2 }]
place_spread_pins $apb_names north M5 [expr { $middle - $apb_half }] [expr { $middle + $apb_half }]

# Clock, reset and the top's own scan chains on the west and east edges of
# the band, at its middle. Each slice's chains enter and leave beside its
# north edge: in the band for slices 1 and 2, in the channel for 0 and 3.
set band_middle [expr { $y_band + $band_height / 2 }]
set in_names {}
set out_names {}
foreach bit {32 33 34 35} {
  lappend in_names "scan_in\[$bit\]"
  lappend out_names "scan_out\[$bit\]"
}
place_spread_pins [port_names {core_clk core_rst_n scan_en scan_mode}] west M4 [expr { $band_middle - 2 }] [expr { $band_middle + 0.5 }]
place_spread_pins $in_names west M4 [expr { $band_middle + 0.5 }] [expr { $band_middle + 2 }]
place_spread_pins $out_names east M4 [expr { $band_middle - 1 }] [expr { $band_middle + 1 }]

set chain_low(0) [expr { $y_slice(0) + $slice_height + 1 }]
set chain_low(1) [expr { $y_band + 1 }]
set chain_low(2) [expr { $y_band + $band_height - 5 }]
set chain_low(3) [expr { $y_slice(2) + $slice_height + 1 }]
foreach stream {0 1 2 3} {
  set in_names {}
  set out_names {}
  for { set bit [expr { 8 * $stream }] } { $bit < 8 * $stream + 8 } { incr bit } {
    lappend in_names "scan_in\[$bit\]"
    lappend out_names "scan_out\[$bit\]"
  }
  set y_low $chain_low($stream)
  set y_high [expr { $stream in {0 3} ? $y_low + $channel - 2 : $y_low + 4 }]
  place_spread_pins $in_names west M4 $y_low $y_high
  place_spread_pins $out_names east M4 $y_low $y_high
}

# Every port placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 970 "Port [$bterm getName] has no place in the top floorplan."
  }
}

# Pin order for hand-off
set pin_file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_pins.tsv w]
puts $pin_file "# pin order written by flow/scripts/floorplan_top.tcl"
puts $pin_file "pin\tedge\tlayer\tx_um\ty_um"
foreach row $::pin_rows {
  puts $pin_file [format "%s\t%s\t%s\t%.3f\t%.3f" {*}$row]
}
close $pin_file
