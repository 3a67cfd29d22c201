# psp_slice floorplan: SRAM columns, channel blockages and pins (ORFS MACRO_PLACEMENT_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]

# SRAMs by master and instance name
# Hold buffer: fakeram_256x128 with "hold" in its path. The first digit after
# "lane" is the lane, the next digit the column, which holds bits 128c to
# 128c+127 of the beat (u_hold_buffer.u_lane1_col2).
# Key SRAMs: the other fakeram_256x128. The digit after "key" is the bank,
# then "lo" holds key bits 127:0 and "hi" bits 255:128 (u_key_cache.u_key0_hi).
# Tag SRAMs: fakeram7_256x34. The digit after "tag" is the bank (u_key_cache.u_tag1).
set hold_pattern {lane\D{0,2}(\d)\D+?(\d)}
set key_pattern {key\D{0,2}(\d)\W?_?(lo|hi)}
set tag_pattern {tag\D{0,2}(\d)}

array set sram {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "fakeram_256x128" && [string match *hold* $name] } {
    if { [regexp $hold_pattern $name match lane column] } {
      lappend sram(hold_$lane$column) $inst
    } else {
      utl::error FLW 910 "Hold-buffer SRAM $name does not match $hold_pattern."
    }
  } elseif { $master eq "fakeram_256x128" } {
    if { [regexp $key_pattern $name match bank half] } {
      lappend sram(key_$bank[string map {lo 0 hi 1} $half]) $inst
    } else {
      utl::error FLW 911 "Key SRAM $name does not match $key_pattern."
    }
  } elseif { $master eq "fakeram7_256x34" } {
    if { [regexp $tag_pattern $name match bank] } {
      lappend sram(tag_$bank) $inst
    } else {
      utl::error FLW 912 "Tag SRAM $name does not match $tag_pattern."
    }
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 913 "Macro $name of $master has no place in the slice floorplan."
  }
}
set expected {tag_0 tag_1 key_00 key_01 key_10 key_11}
foreach lane {0 1} {
  foreach column {0 1 2 3} {
    lappend expected hold_$lane$column
  }
}
foreach role $expected {
  if { ![info exists sram($role)] || [llength $sram($role)] != 1 } {
    utl::error FLW 914 "SRAM role $role matches [expr { [info exists sram($role)] ? [llength $sram($role)] : 0 }] instances."
  }
}
if { [array size sram] != [llength $expected] } {
  utl::error FLW 915 "Unexpected SRAM roles: [lsort [array names sram]]."
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-9) * $step }]
}

proc place_sram { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# Columns, west to east
# SRAM pins are on the west edge in R0, so a column that faces east is MY.
# Columns stand back to back where their pin edges face away from each other.
# Each channel leaves rows of at least 14 um between the row halos, so that
# every row there gets taps. x is kept on a 0.432 um grid (sites and M5
# tracks) and y on a 2.16 um grid (rows and M4 tracks), from the core corner.
set x_step 0.432
set y_step 2.16
set back_gap 0.432
set channel_a 17.28
set channel_b 17.28
set channel_k 21.6

set sram_width [expr { [[[lindex $sram(hold_00) 0] getMaster] getWidth] / double($dbu) }]
set sram_height [expr { [[[lindex $sram(hold_00) 0] getMaster] getHeight] / double($dbu) }]
set tag_width [expr { [[[lindex $sram(tag_0) 0] getMaster] getWidth] / double($dbu) }]
set tag_height [expr { [[[lindex $sram(tag_0) 0] getMaster] getHeight] / double($dbu) }]

set middle_width [expr { $tag_width + 6 * $sram_width + 3 * $back_gap + $channel_a + $channel_b + $channel_k }]
set west_width [snap_down [expr { ($core_width - $middle_width) / 2 }] $x_step]
if { $west_width < 30 } {
  utl::error FLW 916 "The core is too narrow: [format %.1f $west_width] um left for the west logic."
}

set x_tag [expr { $core_x + $west_width }]
set x_hold0 [expr { $core_x + [snap_up [expr { $west_width + $tag_width + $back_gap }] $x_step] }]
set x_hold1 [expr { $core_x + [snap_up [expr { $x_hold0 - $core_x + $sram_width + $channel_a }] $x_step] }]
set x_hold2 [expr { $core_x + [snap_up [expr { $x_hold1 - $core_x + $sram_width + $back_gap }] $x_step] }]
set x_hold3 [expr { $core_x + [snap_up [expr { $x_hold2 - $core_x + $sram_width + $channel_b }] $x_step] }]
set x_key0 [expr { $core_x + [snap_up [expr { $x_hold3 - $core_x + $sram_width + $back_gap }] $x_step] }]
set x_key1 [expr { $core_x + [snap_up [expr { $x_key0 - $core_x + $sram_width + $channel_k }] $x_step] }]

# Lane 0 above lane 1, key bits 255:128 above 127:0, all on the south edge of
# the core. The tag SRAMs stand mid-height, bank 0 above bank 1.
# SRAM heights are no multiple of the row height, so a small gap between two
# SRAMs of a column keeps the upper one on the row grid. Within the row halos
# no row fits in it.
set y_low $core_y
set y_high [expr { $core_y + [snap_up $sram_height $y_step] }]
set y_tag [expr { $core_y + [snap_down [expr { ($core_height - 2 * $tag_height) / 2 }] $y_step] }]

place_sram $sram(tag_1) $x_tag $y_tag R0
place_sram $sram(tag_0) $x_tag [expr { $y_tag + [snap_up $tag_height $y_step] }] R0
foreach column {0 1 2 3} orient {MY R0 MY R0} {
  set x [set x_hold$column]
  place_sram $sram(hold_0$column) $x $y_high $orient
  place_sram $sram(hold_1$column) $x $y_low $orient
}
place_sram $sram(key_00) $x_key0 $y_low MY
place_sram $sram(key_01) $x_key0 $y_high MY
place_sram $sram(key_10) $x_key1 $y_low R0
place_sram $sram(key_11) $x_key1 $y_high R0

set east_width [expr { $core_x + $core_width - $x_key1 - $sram_width }]
utl::info FLW 917 [format "Slice columns: west %.2f um, channels A %.2f B %.2f K %.2f um, east %.2f um." \
  $west_width [expr { $x_hold1 - $x_hold0 - $sram_width }] [expr { $x_hold3 - $x_hold2 - $sram_width }] \
  [expr { $x_key1 - $x_key0 - $sram_width }] $east_width]

# Blockages between columns
# Any gap between two macros that is too narrow for a tapped row is closed to
# placement, so that no cell lands in a sliver.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set min_channel [expr { round((14.0 + 2 * $::env(MACRO_ROWS_HALO_X)) * $dbu) }]
foreach left $macros {
  foreach right $macros {
    set box_left [$left getBBox]
    set box_right [$right getBBox]
    set gap [expr { [$box_right xMin] - [$box_left xMax] }]
    set y_min [expr { max([$box_left yMin], [$box_right yMin]) }]
    set y_max [expr { min([$box_left yMax], [$box_right yMax]) }]
    if { $gap > 0 && $gap < $min_channel && $y_max > $y_min } {
      odb::dbBlockage_create $block [$box_left xMax] $y_min [$box_right xMin] $y_max
    }
  }
}

# Pins
# West and east pins run on the horizontal M4,
# north pins on M5. Pins are spread in order along a stretch of the
# edge, on the layer's tracks.
set ::pin_rows {}

source [file join [file dirname [info script]] pins.tcl]

set y_bottom $core_y
set y_top [expr { $core_y + $core_height }]

# Packet in and packet out
place_spread_pins [port_names {in_data* in_valid in_ready in_sop in_eop in_empty* in_psp_offset*}] west M4 $y_bottom $y_top
# The descriptor shares M4 with the data: a slice that the top mirrors lands on the M4 grid,
# and M4 and M6 tracks cannot both be on grid after the mirror.
place_spread_pins [port_names {out_data* out_desc* out_valid out_ready out_sop out_eop out_empty*}] east M4 $y_bottom $y_top

# Key request above the west logic
place_spread_pins [port_names {key_req_*}] north M5 $core_x [expr { $core_x + $west_width }]

# Key fill above channel K, three M5 tracks a pin
set fill_names [port_names {key_fill_valid key_fill_spi* key_fill_gen key_fill_err key_fill_key*}]
set fill_half [expr { [llength $fill_names] * 3 * 0.048 / 2 }]
set channel_k_middle [expr { $x_key0 + $sram_width + ($x_key1 - $x_key0 - $sram_width) / 2 }]
place_spread_pins $fill_names north M5 [expr { $channel_k_middle - $fill_half }] [expr { $channel_k_middle + $fill_half }]

# Clock in the middle of the north edge, control, events and scan beside it
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
place_spread_pins core_clk north M5 [expr { $middle - 0.1 }] [expr { $middle + 0.1 }]
set control_names [port_names {cfg_* sts_*}]
place_spread_pins $control_names north M5 [expr { $middle - 1 - [llength $control_names] * 0.192 }] [expr { $middle - 1 }]
set test_names [port_names {evt_* rst_n scan_*}]
place_spread_pins $test_names north M5 [expr { $middle + 1 }] [expr { $middle + 1 + [llength $test_names] * 0.192 }]

# Every port placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 919 "Port [$bterm getName] has no place in the slice floorplan."
  }
}

# Pin order for hand-off
set pin_file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_pins.tsv w]
puts $pin_file "# pin order written by flow/scripts/floorplan_slice.tcl"
puts $pin_file "pin\tedge\tlayer\tx_um\ty_um"
foreach row $::pin_rows {
  puts $pin_file [format "%s\t%s\t%s\t%.3f\t%.3f" {*}$row]
}
close $pin_file
