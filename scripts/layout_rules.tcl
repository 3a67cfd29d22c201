# Manufacturability rules of one level's database, then its SLVT share and utilization
# Run through scripts/layout_rules.sh, which passes the database, the level and
# any setting that overrides the level's config.mk.

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file [file normalize $::env(LAYOUT_RULES_ODB)]
set level $::env(LAYOUT_RULES_LEVEL)
set failed {}
set figures {}

# The rules print RULE lines with a count, the two targets TARGET lines.
proc check { kind name passed figure limit details } {
  if { !$passed } {
    lappend ::failed $name
  }
  dict set ::figures $name $figure
  puts "$kind $name [expr { $passed ? "PASS" : "FAIL" }] $figure $limit"
  foreach line $details {
    puts "      $line"
  }
}

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    error "no setting $name for $::level"
  }
  return [dict get $::settings $name]
}

# Settings
# The plan's limits first, then the level's config.mk, then the command line.
set settings [dict create SLVT_LIMIT_PCT 28 LANDING_UM 0.5]
switch $level {
  psp_slice { dict set settings UTILIZATION_LIMIT_PCT 48 }
  psp_top { dict set settings UTILIZATION_LIMIT_PCT 50 }
}
set config_file $root/flow/$level/config.mk
if { [file exists $config_file] } {
  set handle [open $config_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^export\s+(MFG_\w+)\s*\??:?=\s*(.*?)\s*$} $line match name value] } {
      dict set settings $name $value
    }
  }
  close $handle
}
foreach assignment [expr { [info exists ::env(LAYOUT_RULES_SETTINGS)] ? $::env(LAYOUT_RULES_SETTINGS) : "" }] {
  if { ![regexp {^(\w+)=(.*)$} $assignment match name value] } {
    puts "layout_rules: setting '$assignment' is not NAME=VALUE"
    exit 2
  }
  dict set settings $name $value
}
puts "layout_rules: $level, $odb_file"
puts "layout_rules: [join [lmap {name value} $settings { string cat $name=$value }] { }]"

set limits [dict create reserved_tracks 0 trunk_layers 0 padding 0 supply_straps 0 slvt_pct - utilization_pct -]
set kinds [dict create reserved_tracks RULE trunk_layers RULE padding RULE supply_straps RULE slvt_pct TARGET \
  utilization_pct TARGET]
foreach {name setting_name} {slvt_pct SLVT_LIMIT_PCT utilization_pct UTILIZATION_LIMIT_PCT} {
  if { [dict exists $settings $setting_name] } {
    dict set limits $name [dict get $settings $setting_name]
  }
}
if { ![file exists $odb_file] || [catch { read_db $odb_file } message] } {
  foreach name [dict keys $limits] {
    check [dict get $kinds $name] $name 0 unmeasured [dict get $limits $name] [list "no database: $odb_file"]
  }
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Cell classes
# Fill and decap cells are CORE SPACER and taps CORE WELLTAP in the kit's LEF.
# Signal pins are every pin but supply pins, clock pins included.
set standard_cells {}
set qualifying_masters {}
set padding_pins [expr { [dict exists $settings MFG_PADDING_PINS] ? [dict get $settings MFG_PADDING_PINS] : 0 }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  lappend standard_cells $inst
  set master_name [$master getName]
  if { ![dict exists $qualifying_masters $master_name] } {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    dict set qualifying_masters $master_name [expr { $padding_pins > 0 && $signal_pins >= $padding_pins }]
  }
}

# Routed shapes of a net
# Each shape is its layer, box and kind (wire, via, special or special_via), on
# the layers in keep or on every layer. A via gives one box on each of its metal
# layers.
set via_cache {}

proc via_boxes { via x y keep kind } {
  if { ![dict exists $::via_cache $via] } {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::via_cache $via $boxes
  }
  set shapes {}
  foreach box [dict get $::via_cache $via] {
    lassign $box layer x_low y_low x_high y_high
    if { $keep eq {} || $layer in $keep } {
      lappend shapes [list $layer [expr { $x + $x_low }] [expr { $y + $y_low }] [expr { $x + $x_high }] [expr { $y + $y_high }] $kind]
    }
  }
  return $shapes
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc special_via { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  return $via
}

proc net_shapes { net {keep {}} } {
  set shapes {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $::path_iterator begin $wire
    while { [$::path_iterator getNextPath $::path] } {
      while { [$::path_iterator getNextShape $::path_shape] } {
        set shape [$::path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          lappend shapes {*}[via_boxes $via {*}[$shape getViaXY] $keep via]
        } elseif { $keep eq {} || [$shape getTechLayer] in $keep } {
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        lappend shapes {*}[via_boxes [special_via $box] {*}[$box getViaXY] $keep special_via]
      } elseif { $keep eq {} || [$box getTechLayer] in $keep } {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] special]
      }
    }
  }
  return $shapes
}

# Reserved tracks
# Every fourth track of the reserved layer's grid, from its first track, must
# stay free over the whole die: no signal wire or via, supply strap, pin or
# fill. A shape counts when it overlaps a track's wire width, so a jog across
# the track counts as well as a wire along it.
proc reserved_hits { low high } {
  set count 0
  set index [lsearch -sorted -integer -bisect $::reserved_tracks [expr { int(ceil($high + $::half_width)) - 1 }]]
  while { $index >= 0 && [lindex $::reserved_tracks $index] > $low - $::half_width } {
    incr count
    incr index -1
  }
  return $count
}

if { [catch {
  set layer_name [setting MFG_RESERVED_LAYER]
  set reserved_layer [$tech findLayer $layer_name]
  if { $reserved_layer eq "NULL" || [$reserved_layer getType] ne "ROUTING" } {
    error "no routing layer $layer_name"
  }
  set grid [$block findTrackGrid $reserved_layer]
  if { $grid eq "NULL" } {
    error "no track grid on $layer_name"
  }
  set horizontal [expr { [$reserved_layer getDirection] eq "HORIZONTAL" }]
  set tracks [lsort -integer [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]]
  set reserved_tracks {}
  for { set index 0 } { $index < [llength $tracks] } { incr index 4 } {
    lappend reserved_tracks [lindex $tracks $index]
  }
  if { [llength $reserved_tracks] == 0 } {
    error "no tracks on $layer_name"
  }
  set half_width [expr { [$reserved_layer getWidth] / 2.0 }]

  set counts [dict create wire 0 via 0 special 0 supply 0 pin 0 fill 0]
  set examples {}
  set signal_nets 0
  set routed_nets 0
  foreach net [$block getNets] {
    set supply [expr { [$net getSigType] in {POWER GROUND} }]
    if { !$supply } {
      incr signal_nets
      if { [$net getWire] ne "NULL" } {
        incr routed_nets
      }
    }
    foreach shape [net_shapes $net [list $reserved_layer]] {
      lassign $shape layer x_low y_low x_high y_high kind
      set hits [expr { $horizontal ? [reserved_hits $y_low $y_high] : [reserved_hits $x_low $x_high] }]
      if { $hits > 0 } {
        set kind [expr { $supply ? "supply" : [string map {special_via special} $kind] }]
        dict incr counts $kind $hits
        if { [llength $examples] < 5 } {
          lappend examples [format "%s %s at (%.3f %.3f) (%.3f %.3f)" [$net getName] $kind \
            [um $x_low] [um $y_low] [um $x_high] [um $y_high]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if { [$box getTechLayer] eq $reserved_layer } {
          set hits [expr { $horizontal ? [reserved_hits [$box yMin] [$box yMax]] : [reserved_hits [$box xMin] [$box xMax]] }]
          dict incr counts pin $hits
          if { $hits > 0 && [llength $examples] < 5 } {
            lappend examples "pin [$bterm getName]"
          }
        }
      }
    }
  }
  foreach fill [$block getFills] {
    set box [$fill getRect]
    if { [$fill getTechLayer] eq $reserved_layer } {
      set hits [expr { $horizontal ? [reserved_hits [$box yMin] [$box yMax]] : [reserved_hits [$box xMin] [$box xMax]] }]
      dict incr counts fill $hits
      if { $hits > 0 && [llength $examples] < 5 } {
        lappend examples [format "fill at (%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }

  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $reserved_layer } {
      set middle [expr { $horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]
      if { [lsearch -sorted -integer $reserved_tracks $middle] >= 0 } {
        incr obstructed
      }
    }
  }

  set total [tcl::mathop::+ {*}[dict values $counts]]
  set details [list \
    [format "%d reserved %s tracks of %d (%s, first at %.3f um, then every %.3f um), %d of them obstructed" \
      [llength $reserved_tracks] $layer_name [llength $tracks] [string tolower [$reserved_layer getDirection]] \
      [um [lindex $reserved_tracks 0]] [um [expr { [lindex $reserved_tracks 1] - [lindex $reserved_tracks 0] }]] $obstructed] \
    "$routed_nets of $signal_nets signal nets routed" \
    "on reserved tracks: [join [lmap {kind count} $counts { string cat $kind " " $count }] {, }]"]
  foreach example $examples {
    lappend details "  $example"
  }
  check RULE reserved_tracks [expr { $total == 0 }] $total 0 $details
} message] } {
  check RULE reserved_tracks 0 unmeasured 0 [list "not measured: $message"]
}

# Trunk layers
# The clock roots are found by walking back from every register and clock
# gate clock pin through buffers, inverters and clock gates (ICG). The tree is
# then followed forward from each root. A clock net that drives a buffer,
# inverter or clock gate whose output is again a clock net is a trunk net.
# The others are leaf nets, to register, SRAM and block clock pins only.
#
# What is counted: each wire segment of a trunk net, routed or special, on a
# routing layer below the trunk layers. A clock buffer's pins are on M1, so
# every trunk net drops to its pins through a via stack; vias and their metal
# enclosures are never counted. Nor is landing metal: a segment that lies
# wholly within LANDING_UM of the box of a pin of one of the net's own drivers
# or loads (or of its port). A jog down to a lower layer and back between trunk
# wires counts, and so does a run that starts at a pin and leaves its landing
# window. LANDING_UM is 0.5 um, about two cell rows, because the router's stacks
# at the buffers' M1 pins rise up to that far on M3 to reach a free M4 track.
proc passing_output { iterm } {
  set master [[$iterm getInst] getMaster]
  set master_name [$master getName]
  if { ![dict exists $::passing $master_name] } {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { lappend inputs [$mterm getName] }
        OUTPUT { lappend outputs [$mterm getName] }
      }
    }
    set kind none
    if { ![$master isBlock] && [llength $outputs] == 1 } {
      if { [string match ICG* $master_name] } {
        set kind gate
      } elseif { [llength $inputs] == 1 } {
        set kind buffer
      }
    }
    dict set ::passing $master_name [list $kind [lindex $outputs 0]]
  }
  lassign [dict get $::passing $master_name] kind output
  if { $kind eq "none" || ($kind eq "gate" && [[$iterm getMTerm] getSigType] ne "CLOCK") } {
    return ""
  }
  return [[$iterm getInst] findITerm $output]
}

proc driver_input { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [passing_output $input] ne "" } {
          return $input
        }
      }
      return ""
    }
  }
  return ""
}

proc clock_reach { net } {
  if { [dict exists $::reach $net] } {
    return [dict get $::reach $net]
  }
  dict set ::reach $net 0
  set reaches 0
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set reaches 1
      continue
    }
    set output [passing_output $iterm]
    if { $output ne "" } {
      set next [$output getNet]
      if { $next ne "NULL" && [clock_reach $next] } {
        set reaches 1
        set drives_tree 1
      }
    } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      set reaches 1
    }
  }
  dict set ::reach $net $reaches
  if { $reaches } {
    lappend ::clock_nets $net
    if { $drives_tree } {
      lappend ::trunk_nets $net
    }
  }
  return $reaches
}

if { [catch {
  set clock_layers [setting MFG_CLOCK_LAYERS]
  if { ![regexp {^(\w+)-(\w+)$} $clock_layers match bottom_name top_name] } {
    error "MFG_CLOCK_LAYERS '$clock_layers' is not BOTTOM-TOP"
  }
  set bottom_layer [$tech findLayer $bottom_name]
  if { $bottom_layer eq "NULL" || [$bottom_layer getType] ne "ROUTING" } {
    error "no routing layer $bottom_name"
  }
  set bottom_level [$bottom_layer getRoutingLevel]
  set landing [expr { round([setting LANDING_UM] * $dbu) }]

  set passing {}
  set roots {}
  set visited {}
  foreach inst $standard_cells {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      while { $net ne "NULL" && ![dict exists $visited $net] } {
        dict set visited $net 1
        set input [driver_input $net]
        if { $input eq "" } {
          dict set roots $net 1
          break
        }
        set net [$input getNet]
      }
    }
  }
  set root_names {}
  foreach net [dict keys $roots] {
    set bterms [$net getBTerms]
    lappend root_names [expr { [llength $bterms] > 0 ? "port [[lindex $bterms 0] getName]" : "net [$net getName]" }]
  }

  set reach {}
  set clock_nets {}
  set trunk_nets {}
  foreach net [dict keys $roots] {
    clock_reach $net
  }
  if { [llength $trunk_nets] == 0 } {
    error "no trunk net found from [llength $root_names] clock roots ([join $root_names {, }])"
  }

  set below 0
  set landing_segments 0
  set vias_below 0
  set wire_length 0
  set layers_below {}
  set net_totals {}
  set segments {}
  foreach net $trunk_nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "port [$bterm getName]"]
    }
    foreach shape [net_shapes $net] {
      lassign $shape layer x_low y_low x_high y_high kind
      if { [$layer getRoutingLevel] >= $bottom_level } {
        continue
      }
      if { $kind in {via special_via} } {
        incr vias_below
        continue
      }

      # Distance by which the segment leaves the nearest pin's box
      set reach ""
      set nearest ""
      foreach pin $pins {
        lassign $pin pin_x_low pin_y_low pin_x_high pin_y_high pin_name
        set outside [expr { max(0, $pin_x_low - $x_low, $x_high - $pin_x_high, $pin_y_low - $y_low, $y_high - $pin_y_high) }]
        if { $reach eq "" || $outside < $reach } {
          set reach $outside
          set nearest $pin_name
        }
      }
      if { $reach ne "" && $reach <= $landing } {
        incr landing_segments
        continue
      }

      set length [expr { max($x_high - $x_low, $y_high - $y_low) }]
      incr below
      incr wire_length $length
      dict incr layers_below [$layer getName]
      dict incr net_totals [$net getName] $length
      lappend segments [list $length [format "%s %s on %s at (%.3f %.3f) (%.3f %.3f), %.3f um, %.3f um beyond %s" \
        [$net getName] $kind [$layer getName] [um $x_low] [um $y_low] [um $x_high] [um $y_high] [um $length] \
        [um $reach] $nearest]]
    }
  }

  set details [list \
    "clock roots: [join $root_names {, }]" \
    "[llength $clock_nets] clock nets, [llength $trunk_nets] of them trunk nets for $clock_layers" \
    [format "%d wire segments below %s, %.3f um, on %d nets%s" $below $bottom_name [um $wire_length] [dict size $net_totals] \
      [expr { $below > 0 ? " ([join [lmap {name count} [lsort -stride 2 $layers_below] { string cat $name " " $count }] {, }])" : "" }]] \
    [format "not counted: %d landing segments within %.2f um of a pin, %d via shapes" $landing_segments [um $landing] $vias_below]]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $net_totals]
  foreach {name length} [lrange $ranked 0 15] {
    lappend details [format "  %s %.3f um" $name [um $length]]
  }
  foreach segment [lrange [lsort -integer -decreasing -index 0 $segments] 0 4] {
    lappend details "  [lindex $segment 1]"
  }
  check RULE trunk_layers [expr { $below == 0 }] $below 0 $details
} message] } {
  check RULE trunk_layers 0 unmeasured 0 [list "not measured: $message"]
}

# Padding
# Every cell with MFG_PADDING_PINS or more signal pins needs at least one free
# site to its nearest neighbour on the left and on the right in its row. Fill
# and tap cells are no neighbours, since neither has a signal pin; cells that
# abut a tap are given for information. The count is of cells, each counted
# once, and an unplaced cell counts too.
if { [catch {
  if { $padding_pins < 1 } {
    error "no MFG_PADDING_PINS"
  }
  set rows [$block getRows]
  if { [llength $rows] == 0 } {
    error "no rows"
  }
  set site [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_origin [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]

  set row_cells {}
  set tap_edges {}
  set qualifying 0
  set unpadded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_WELLTAP" && [$inst isPlaced] } {
      set box [$inst getBBox]
      dict set tap_edges [$box yMin],[$box xMin] 1
      dict set tap_edges [$box yMin],[$box xMax] 1
    }
  }
  foreach inst $standard_cells {
    set padded [dict get $qualifying_masters [[$inst getMaster] getName]]
    incr qualifying $padded
    if { ![$inst isPlaced] } {
      if { $padded } {
        dict set unpadded [$inst getName] "unplaced"
      }
      continue
    }
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      set row [expr { ($y - $row_origin) / $row_height }]
      dict lappend row_cells $row [list [$box xMin] [$box xMax] $padded [$inst getName]]
    }
  }
  if { $qualifying == 0 } {
    error "no cell with $padding_pins or more signal pins"
  }

  set beside_tap 0
  dict for {row cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    set y [expr { $row_origin + $row * $row_height }]
    for { set i 0 } { $i < [llength $cells] } { incr i } {
      lassign [lindex $cells $i] x_low x_high padded name
      if { !$padded } {
        continue
      }
      if { [dict exists $tap_edges $y,$x_low] || [dict exists $tap_edges $y,$x_high] } {
        incr beside_tap
      }
      set gaps {}
      if { $i > 0 } {
        set gap [expr { $x_low - [lindex $cells [expr { $i - 1 }] 1] }]
        if { $gap < $site } {
          lappend gaps [format "%.3f um to %s on the left" [um $gap] [lindex $cells [expr { $i - 1 }] 3]]
        }
      }
      if { $i < [llength $cells] - 1 } {
        set gap [expr { [lindex $cells [expr { $i + 1 }] 0] - $x_high }]
        if { $gap < $site } {
          lappend gaps [format "%.3f um to %s on the right" [um $gap] [lindex $cells [expr { $i + 1 }] 3]]
        }
      }
      if { [llength $gaps] > 0 && ![dict exists $unpadded $name] } {
        dict set unpadded $name [format "at (%.3f %.3f), %s" [um $x_low] [um $y] [join $gaps {, }]]
      }
    }
  }

  set count [dict size $unpadded]
  set masters [llength [lsearch -all [dict values $qualifying_masters] 1]]
  set details [list \
    [format "%d cells of %d masters with %d or more signal pins, site %.3f um" $qualifying $masters $padding_pins [um $site]] \
    "$count of them without a free site on each side, $beside_tap beside a tap cell (allowed)"]
  foreach {name where} [lrange $unpadded 0 9] {
    lappend details "  $name $where"
  }
  check RULE padding [expr { $count == 0 }] $count 0 $details
} message] } {
  check RULE padding 0 unmeasured 0 [list "not measured: $message"]
}

# Supply straps over the slices' pins
# At the top each M6 supply pin of a slice has an M8 strap of its net over its whole length, and
# a V6 and a V7 at each of its crossings with its net's M7 straps (flow/scripts/pdn_top.tcl).
# pdngen leaves out, without a message, a strap that it finds too close to another net's. The
# count is of pins. A level without slices has none to count.
if { [catch {
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "psp_slice" } {
      lappend slices $inst
    }
  }
  set pins 0
  set faults {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      error "no net $net_name"
    }
    set m8_boxes {}
    set v6 {}
    set v7 {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          lassign [$box getViaXY] x y
          switch [[[special_via $box] getBottomLayer] getName] {
            M6 { lappend v6 [list $x $y] }
            M7 { dict lappend v7 [expr { round($x / 10.0) }] $y }
          }
        } elseif { [[$box getTechLayer] getName] eq "M8" } {
          lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach inst $slices {
      set orient [$inst getOrient]
      if { $orient ni {R0 MX} } {
        error "[$inst getName] is placed $orient"
      }
      set outline [$inst getBBox]
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [[$geometry getTechLayer] getName] ne "M6" } {
            continue
          }
          incr pins
          set x_low [expr { [$outline xMin] + [$geometry xMin] }]
          set x_high [expr { [$outline xMin] + [$geometry xMax] }]
          if { $orient eq "MX" } {
            set y_low [expr { [$outline yMax] - [$geometry yMax] }]
            set y_high [expr { [$outline yMax] - [$geometry yMin] }]
          } else {
            set y_low [expr { [$outline yMin] + [$geometry yMin] }]
            set y_high [expr { [$outline yMin] + [$geometry yMax] }]
          }
          set y [expr { ($y_low + $y_high) / 2 }]
          set covered 0
          set strap_low $y
          set strap_high $y
          foreach strap $m8_boxes {
            lassign $strap sx_low sy_low sx_high sy_high
            if { $sy_low <= $y && $sy_high >= $y && $sx_high > $x_low && $sx_low < $x_high } {
              incr covered [expr { min($sx_high, $x_high) - max($sx_low, $x_low) }]
              set strap_low [expr { min($strap_low, $sy_low) }]
              set strap_high [expr { max($strap_high, $sy_high) }]
            }
          }
          set crossings 0
          set open 0
          foreach via $v6 {
            lassign $via vx vy
            if { $vx < $x_low || $vx > $x_high || $vy < $y_low || $vy > $y_high } {
              continue
            }
            incr crossings
            set stacked 0
            foreach column [list [expr { round($vx / 10.0) - 1 }] [expr { round($vx / 10.0) }] [expr { round($vx / 10.0) + 1 }]] {
              if { [dict exists $v7 $column] } {
                foreach v7_y [dict get $v7 $column] {
                  if { $v7_y >= $strap_low && $v7_y <= $strap_high } {
                    set stacked 1
                  }
                }
              }
            }
            if { !$stacked } {
              incr open
            }
          }
          if { $covered < $x_high - $x_low || $crossings == 0 || $open > 0 } {
            lappend faults [format "%s %s pin at y %.3f: M8 over %.3f of %.3f um, %d crossings, %d without a V7" \
              [$inst getName] $net_name [um $y] [um $covered] [um [expr { $x_high - $x_low }]] $crossings $open]
          }
        }
      }
    }
  }
  set details [list "[llength $slices] slices, $pins M6 supply pins"]
  if { [llength $slices] == 0 } {
    set details [list "the level holds no slice"]
  }
  foreach fault [lrange $faults 0 9] {
    lappend details "  $fault"
  }
  check RULE supply_straps [expr { [llength $faults] == 0 }] [llength $faults] 0 $details
} message] } {
  check RULE supply_straps 0 unmeasured 0 [list "not measured: $message"]
}

# SLVT share
# Counted over the level's own standard cells: every instance but fill, decap,
# tap and macro instances.
if { [catch {
  set limit [setting SLVT_LIMIT_PCT]
  set slvt 0
  foreach inst $standard_cells {
    if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      incr slvt
    }
  }
  if { [llength $standard_cells] == 0 } {
    error "no standard cells"
  }
  set share [expr { 100.0 * $slvt / [llength $standard_cells] }]
  check TARGET slvt_pct [expr { $share <= $limit }] [format %.2f $share] $limit \
    [list "$slvt SLVT of [llength $standard_cells] standard cells (fill, decap, tap and macro instances left out)"]
} message] } {
  check TARGET slvt_pct 0 unmeasured [dict get $limits slvt_pct] [list "not measured: $message"]
}

# Utilization
# The plan's figure: standard cells with their padding, taps included, and the
# level's own SRAMs, over the area they are placed in. That is the core of a
# slice, and at the top the logic band between the second and third slices
# from the south, over the full core width. Fill and decap cells are left out.
# The plan gives a starting utilization (48% slice, 50% top), which sizes the core and is
# no ceiling: the figure is printed beside it, and the check fails only when it cannot be
# measured.
if { [catch {
  set limit [setting UTILIZATION_LIMIT_PCT]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  if { $level eq "psp_top" } {
    set slices {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "psp_slice" } {
        lappend slices [list [[$inst getBBox] yMin] $inst]
      }
    }
    if { [llength $slices] != 4 } {
      error "[llength $slices] psp_slice instances, not 4"
    }
    set slices [lsort -integer -index 0 $slices]
    set area_box [list [$core xMin] [[[lindex $slices 1 1] getBBox] yMax] [$core xMax] [[[lindex $slices 2 1] getBBox] yMin]]
    set area_name band
  } else {
    set area_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set area_name core
  }
  lassign $area_box x_low y_low x_high y_high
  if { $x_high <= $x_low || $y_high <= $y_low } {
    error "empty $area_name"
  }

  set cell_area 0.0
  set padding_area 0.0
  set sram_area 0.0
  set cells 0
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master isBlock] } {
      if { [$master getName] ne "psp_slice" } {
        set sram_area [expr { $sram_area + $area }]
        incr srams
      }
    } elseif { [$master isCore] && [$master getType] ne "CORE_SPACER" } {
      set cell_area [expr { $cell_area + $area }]
      incr cells
      if { [dict exists $qualifying_masters [$master getName]] && [dict get $qualifying_masters [$master getName]] } {
        set padding_area [expr { $padding_area + 2.0 * $site_width * [$master getHeight] }]
      }
    }
  }
  if { $cells == 0 } {
    error "no standard cells in the $area_name"
  }
  set region_area [expr { double($x_high - $x_low) * ($y_high - $y_low) }]
  set utilization [expr { 100.0 * ($cell_area + $padding_area + $sram_area) / $region_area }]
  set bare [expr { 100.0 * ($cell_area + $sram_area) / $region_area }]
  set scale [expr { double($dbu) * $dbu }]
  check TARGET utilization_pct 1 [format %.2f $utilization] start:$limit [list \
    [format "%d cells and taps %.0f um2, padding %.0f um2, %d SRAMs %.0f um2, %s %.2f x %.2f um (%.0f um2)" \
      $cells [expr { $cell_area / $scale }] [expr { $padding_area / $scale }] $srams [expr { $sram_area / $scale }] \
      $area_name [um [expr { $x_high - $x_low }]] [um [expr { $y_high - $y_low }]] [expr { $region_area / $scale }]] \
    [format "%.2f%% without the padding, %.2f%% as cells with padding over the %s less its SRAMs" $bare \
      [expr { 100.0 * ($cell_area + $padding_area) / ($region_area - $sram_area) }] $area_name]]
} message] } {
  check TARGET utilization_pct 0 unmeasured [dict get $limits utilization_pct] [list "not measured: $message"]
}

set counts {}
foreach name {reserved_tracks trunk_layers padding supply_straps} {
  lappend counts "$name [dict get $::figures $name]"
}
puts "layout_rules: [join $counts {, }]"
puts "layout_rules: [expr { [llength $failed] > 0 ? "failed: [join $failed {, }]" : "all rules and targets met" }]"
exit [expr { [llength $failed] > 0 }]
