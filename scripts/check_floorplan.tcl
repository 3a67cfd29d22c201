# Holds the placed psp_slice and its flow settings to the floorplan and scan targets
# openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_FLOORPLAN_ODB names another placed database, CHECK_FLOORPLAN_CASE a
# Tcl file that alters the database before the checks (tests/cases).

set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/psp_slice/results/asap7/psp_slice/base
set odb_file $results/3_place.odb
if { [info exists ::env(CHECK_FLOORPLAN_ODB)] } {
  set odb_file [file normalize $::env(CHECK_FLOORPLAN_ODB)]
  set results [file dirname $odb_file]
}
set failures 0

proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}

proc pass { message } {
  puts "ok   $message"
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Flow settings
set settings {}
set config [open $root/flow/psp_slice/config.mk]
foreach line [split [read $config] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??:?=\s*(.*?)\s*$} $line match name value] } {
    dict set settings $name $value
  }
}
close $config

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fail "config.mk sets no $name"
    return ""
  }
  return [dict get $::settings $name]
}

foreach {name expected} {
  MAX_ROUTING_LAYER M6 MFG_RESERVED_LAYER M6 MFG_CLOCK_LAYERS M5-M6 MFG_PADDING_PINS 5
  SCAN_CHAINS 8 SLICE_UTILIZATION 0.48 SLICE_ASPECT 1.5
} {
  if { [setting $name] eq $expected } {
    pass "$name is $expected"
  } else {
    fail "$name is '[setting $name]', not $expected"
  }
}
# A hook applies the rules when it is mfg_rules.tcl or sources it.
foreach hook {PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL PRE_CTS_TCL PRE_GLOBAL_ROUTE_TCL} {
  set script [string map [list {$(FLOW_SCRIPTS)} $root/flow/scripts] [setting $hook]]
  set sources_rules 0
  if { [file exists $script] } {
    set handle [open $script]
    set sources_rules [regexp {(?n)^\s*source\s+\S*mfg_rules\.tcl} [read $handle]]
    close $handle
  }
  if { [string match *mfg_rules.tcl $script] || $sources_rules } {
    pass "$hook applies the rules"
  } else {
    fail "$hook does not source mfg_rules.tcl"
  }
}

if { ![file exists $odb_file] } {
  fail "no placed database $odb_file"
  puts "check_floorplan: $failures failures"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if { [info exists ::env(CHECK_FLOORPLAN_CASE)] } {
  puts "altered by $::env(CHECK_FLOORPLAN_CASE)"
  source $::env(CHECK_FLOORPLAN_CASE)
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and utilization
# Utilization is the plan's: cells with their placement padding, and the
# SRAMs, over the core.
set aspect [expr { [$core dx] / double([$core dy]) }]
if { abs($aspect - 1.5) <= 0.05 } {
  pass [format "core %.1f x %.1f um, %.2f:1" [um [$core dx]] [um [$core dy]] $aspect]
} else {
  fail [format "core aspect %.2f:1, not 1.5:1" $aspect]
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set padded_masters {}
set cell_area 0.0
set sram_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
    lappend macros $inst
    continue
  }
  if { [$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signal_pins
    }
  }
  if { $signal_pins >= 5 } {
    dict set padded_masters [$master getName] 1
    set area [expr { $area + 2 * [um $site] * [um [$master getHeight]] }]
  }
  set cell_area [expr { $cell_area + $area }]
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $sram_area) / $core_area }]
set estimate [expr { 100.0 * ([setting SLICE_CELL_AREA] + $sram_area) / $core_area }]
puts [format "     cells with padding %.0f um2, SRAMs %.0f um2, core %.0f um2" $cell_area $sram_area $core_area]
if { abs($estimate - 48.0) <= 1.0 } {
  pass [format "outline at %.1f%% for SLICE_CELL_AREA" $estimate]
} else {
  fail [format "outline at %.1f%% for SLICE_CELL_AREA, not 48%%" $estimate]
}
if { abs($utilization - 48.0) <= 3.0 } {
  pass [format "placed utilization %.1f%%" $utilization]
} else {
  fail [format "placed utilization %.1f%%, not within 3 points of 48%%" $utilization]
}

# SRAM columns
# West to east: the tag column faces west, then the columns face each other in
# pairs across channels A, B and K, and stand back to back in between.
if { [llength $macros] == 14 } {
  pass "14 SRAMs"
} else {
  fail "[llength $macros] SRAMs, not 14"
}
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] % [expr { round(0.001 * [$block getDbUnitsPerMicron]) }] != 0 ||
       ([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0 } {
    fail "[$inst getName] is off the site or row grid"
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    fail "[$inst getName] lies outside the core"
  }
  dict lappend columns [$box xMin] $inst
}
set orients {}
set edges {}
foreach x [lsort -integer [dict keys $columns]] {
  set column_orients [lsort -unique [lmap inst [dict get $columns $x] { $inst getOrient }]]
  lappend orients [join $column_orients /]
  set inst [lindex [dict get $columns $x] 0]
  lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
if { $orients eq {R0 MY R0 MY R0 MY R0} } {
  pass "column orientations $orients"
} else {
  fail "column orientations $orients, not R0 MY R0 MY R0 MY R0"
}
set halo [expr { round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron]) }]
for { set i 1 } { $i < [llength $edges] } { incr i } {
  set gap [um [expr { [lindex $edges $i 0] - [lindex $edges [expr { $i - 1 }] 1] }]]
  if { $i % 2 == 1 && $gap > 1.0 } {
    fail [format "columns %d and %d stand %.2f um apart back to back" [expr { $i - 1 }] $i $gap]
  } elseif { $i % 2 == 0 && $gap < 14.0 + 2 * [um $halo] } {
    fail [format "channel between columns %d and %d is %.2f um, too narrow for tapped rows" [expr { $i - 1 }] $i $gap]
  }
}
set west_width [um [expr { [lindex $edges 0 0] - [$core xMin] }]]
set east_width [um [expr { [$core xMax] - [lindex $edges end 1] }]]
if { $west_width >= 30 && $east_width >= 30 } {
  pass [format "west logic %.1f um, east logic %.1f um" $west_width $east_width]
} else {
  fail [format "west logic %.1f um, east logic %.1f um" $west_width $east_width]
}
foreach inst $macros {
  if { [regexp {lane\D{0,2}(\d)\D+?(\d)} [$inst getName] match lane column] } {
    set lane_y($lane$column) [[$inst getBBox] yMin]
  }
}
set lanes_ok 1
foreach column {0 1 2 3} {
  if { ![info exists lane_y(0$column)] || ![info exists lane_y(1$column)] || $lane_y(0$column) <= $lane_y(1$column) } {
    set lanes_ok 0
  }
}
if { $lanes_ok } {
  pass "hold-buffer lane 0 above lane 1 in every column"
} else {
  fail "hold-buffer lanes are not lane 0 above lane 1"
}

# Keep-outs
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] } {
      incr blocked
    }
  }
}
if { $blocked == 0 } {
  pass "no cell in [llength [$block getBlockages]] placement blockages"
} else {
  fail "$blocked cells in placement blockages"
}

set row_cells {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
    dict lappend row_cells [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getMaster] getName]]
  }
}
set unpadded 0
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  for { set i 1 } { $i < [llength $cells] } { incr i } {
    lassign [lindex $cells [expr { $i - 1 }]] left_x0 left_x1 left_master
    lassign [lindex $cells $i] right_x0 right_x1 right_master
    set needed 0
    if { [dict exists $padded_masters $left_master] } {
      incr needed $site
    }
    if { [dict exists $padded_masters $right_master] } {
      incr needed $site
    }
    if { $right_x0 - $left_x1 < $needed } {
      incr unpadded
    }
  }
}
if { $unpadded == 0 } {
  pass "one free site beside every cell with five or more signal pins"
} else {
  fail "$unpadded neighbours closer than the padding allows"
}

set reserved_layer [$tech findLayer [setting MFG_RESERVED_LAYER]]
set reserved_tracks {}
set grid [$block findTrackGrid $reserved_layer]
set tracks [expr { [$reserved_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX] }]
for { set index 0 } { $index < [llength $tracks] } { incr index 4 } {
  lappend reserved_tracks [lindex $tracks $index]
}
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $reserved_layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
    set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $middle in $reserved_tracks } {
      incr covered
    }
  }
}
if { $covered == [llength $reserved_tracks] } {
  pass "$covered reserved [$reserved_layer getName] tracks obstructed across the die"
} else {
  fail "$covered of [llength $reserved_tracks] reserved [$reserved_layer getName] tracks obstructed"
}
set half_width [expr { [$reserved_layer getWidth] / 2 }]
set on_reserved 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $reserved_layer } {
        foreach track $reserved_tracks {
          if { [$box yMin] < $track + $half_width && [$box yMax] > $track - $half_width } {
            incr on_reserved
          }
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box getTechLayer] == $reserved_layer } {
        foreach track $reserved_tracks {
          if { [$box yMin] < $track + $half_width && [$box yMax] > $track - $half_width } {
            incr on_reserved
          }
        }
      }
    }
  }
}
if { $on_reserved == 0 } {
  pass "no strap or pin on a reserved track"
} else {
  fail "$on_reserved straps or pins on reserved tracks"
}

# Pins
set key_column_west [lindex $edges end-1 0]
set key_column_east [lindex $edges end 1]
set tag_column_west [lindex $edges 0 0]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$bterm getSigType] in {POWER GROUND} } {
    if { [$layer getName] ne "M6" } {
      lappend misplaced "$name (supply on [$layer getName])"
    }
    continue
  }
  if { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } else {
    set edge other
  }
  switch -glob $name {
    in_* { set wanted west }
    out_* { set wanted east }
    default { set wanted north }
  }
  if { $edge ne $wanted } {
    lappend misplaced "$name ($edge)"
  } elseif { $edge eq "north" && [$layer getDirection] ne "VERTICAL" } {
    lappend misplaced "$name (north on [$layer getName])"
  } elseif { $edge ne "north" && [$layer getDirection] ne "HORIZONTAL" } {
    lappend misplaced "$name ($edge on [$layer getName])"
  } elseif { [string match key_fill_* $name] && ($x < $key_column_west || $x > $key_column_east) } {
    lappend misplaced "$name (not above the key columns)"
  } elseif { [string match key_req_* $name] && $x > $tag_column_west } {
    lappend misplaced "$name (not above the west logic)"
  } elseif { $name eq "core_clk" && abs($x - $middle) > 5 * [$block getDbUnitsPerMicron] } {
    lappend misplaced "$name (off the middle of the north edge)"
  }
}
if { [llength $misplaced] == 0 } {
  pass "[llength [$block getBTerms]] pins on their edges and layers"
} else {
  fail "pins misplaced: [join [lrange $misplaced 0 9] {, }][expr { [llength $misplaced] > 10 ? " and [expr { [llength $misplaced] - 10 }] more" : "" }]"
}

# Scan chains
# The chain file lists the order; the netlist must follow it, through any
# buffers that repair put in.
proc driver_through_buffers { net } {
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 && [$net getFirstOutput] eq "NULL" } {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "NULL"
    }
    set cell [$driver getInst]
    if { ![string match BUF* [[$cell getMaster] getName]] } {
      return $driver
    }
    set net [[$cell findITerm A] getNet]
  }
  return "NULL"
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDF* $master_name] } {
    dict set scan_flops [$inst getName] $inst
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    incr plain_flops
  }
}
if { $plain_flops == 0 } {
  pass "[dict size $scan_flops] flops, all scan flops"
} else {
  fail "$plain_flops flops are not scan flops"
}

set chain_file $results/psp_slice_scan_chains.tsv
set chains {}
if { [file exists $chain_file] } {
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^(\d+)\t(\d+)\t(\S+)\t(\S+)$} $line match chain position clock flop] } {
      dict lappend chains $chain $flop
    }
  }
  close $handle
} else {
  fail "no chain file $chain_file"
}

set listed 0
set broken {}
dict for {chain flops} $chains {
  set expected [$block findBTerm "scan_in\[$chain\]"]
  foreach name $flops {
    incr listed
    if { ![dict exists $scan_flops $name] } {
      lappend broken "$name is no scan flop"
      set expected "NULL"
      continue
    }
    set inst [dict get $scan_flops $name]
    set source [driver_through_buffers [[$inst findITerm SI] getNet]]
    if { $source ne $expected } {
      lappend broken "chain $chain breaks at $name"
    }
    set expected [$inst findITerm QN]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_out eq "NULL" || [driver_through_buffers [$scan_out getNet]] ne $expected } {
    lappend broken "scan_out\[$chain\] is not driven by the end of chain $chain"
  }
}
if { [dict size $chains] == [setting SCAN_CHAINS] } {
  pass "[dict size $chains] chains"
} else {
  fail "[dict size $chains] chains, not [setting SCAN_CHAINS]"
}
if { $listed == [dict size $scan_flops] } {
  pass "every scan flop in one chain"
} else {
  fail "$listed flops in chains, [dict size $scan_flops] scan flops"
}
if { [llength $broken] == 0 } {
  pass "chains follow the chain file from scan_in to scan_out"
} else {
  fail "[llength $broken] chain faults: [join [lrange $broken 0 4] {, }]"
}
set lengths [lmap {chain flops} $chains { llength $flops }]
if { [llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 } {
  pass "chain lengths $lengths"
} else {
  fail "chain lengths $lengths are unbalanced"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|ICG)} [[$inst getMaster] getName]] } {
    set driver [driver_through_buffers [[$inst findITerm SE] getNet]]
    if { $driver ne [$block findBTerm scan_en] } {
      incr loose
    }
  }
}
if { $loose == 0 } {
  pass "scan_en reaches every scan flop and clock gate"
} else {
  fail "$loose scan flops or clock gates without scan_en"
}

set synchronizers {}
if { [file exists $results/1_2_yosys_synchronizers.txt] } {
  set handle [open $results/1_2_yosys_synchronizers.txt]
  set synchronizers [lsearch -all -inline -not [split [read $handle] "\n"] ""]
  close $handle
} else {
  fail "no synchronizer list from synthesis"
}
set bad_ends {}
dict for {chain flops} $chains {
  set last [string map {/ .} [lindex $flops end]]
  foreach path $synchronizers {
    if { [string first "$path." $last] == 0 } {
      set inst [dict get $scan_flops [lindex $flops end]]
      set driver [driver_through_buffers [[$inst findITerm D] getNet]]
      if { $driver eq "NULL" || [string first "$path." [string map {/ .} [[$driver getInst] getName]]] != 0 } {
        lappend bad_ends [lindex $flops end]
      }
    }
  }
}
if { [llength $bad_ends] == 0 } {
  pass "no chain ends on a synchronizer's first stage ([llength $synchronizers] synchronizers)"
} else {
  fail "chains end on synchronizer first stages: $bad_ends"
}

puts "check_floorplan: $failures failures"
exit [expr { $failures > 0 }]
