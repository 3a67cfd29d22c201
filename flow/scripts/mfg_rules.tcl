# Manufacturability rules, sourced ahead of every placement, legalization and
# global route (ORFS PRE hooks). MFG_RESERVED_LAYER, MFG_CLOCK_LAYERS and
# MFG_PADDING_PINS name the level's layers and the pin count.

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Padding on cells with many signal pins
# Padding lives in the placer's session, not in the database, so it is set
# again before each step. Every library master is counted, so a cell that
# repair swaps in later is covered too.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![$master isCore] } {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins >= $::env(MFG_PADDING_PINS) } {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
utl::info FLW 901 "Placement padding of one site on [llength $padded_masters] masters."

# Reserved tracks
# Every fourth track of the reserved layer, counted from the first track of
# its grid, is covered by a routing obstruction of the layer's minimum width
# across the die. The power grid puts its straps between these tracks.
set reserved_layer [$tech findLayer $::env(MFG_RESERVED_LAYER)]
set reserved_count 0
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] == $reserved_layer } {
    incr reserved_count
  }
}
if { $reserved_count == 0 } {
  set die [$block getDieArea]
  set half_width [expr { [$reserved_layer getWidth] / 2 }]
  set grid [$block findTrackGrid $reserved_layer]
  if { [$reserved_layer getDirection] eq "HORIZONTAL" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  for { set index 0 } { $index < [llength $tracks] } { incr index 4 } {
    set track [lindex $tracks $index]
    if { [$reserved_layer getDirection] eq "HORIZONTAL" } {
      odb::dbObstruction_create $block $reserved_layer \
        [$die xMin] [expr { $track - $half_width }] \
        [$die xMax] [expr { $track + $half_width }]
    } else {
      odb::dbObstruction_create $block $reserved_layer \
        [expr { $track - $half_width }] [$die yMin] \
        [expr { $track + $half_width }] [$die yMax]
    }
    incr reserved_count
  }
}
utl::info FLW 902 "$reserved_count reserved tracks on [$reserved_layer getName]."

# Clock trunk layers
# The global router keeps non-leaf clock nets, those that drive clock
# buffers or clock gates, within the clock layers; leaf nets to the flops use
# the signal layers.
# ORFS erases MIN_ROUTING_LAYER and MAX_ROUTING_LAYER outside the routing
# stages, so the signal layers come from a variable of the rules' own.
set_routing_layers \
  -signal $::env(MFG_SIGNAL_LAYERS) \
  -clock $::env(MFG_CLOCK_LAYERS)
