# Slice clock tree, built before the flow's tree step (sourced by cts_pre.tcl)
#
# The tree is built from the sinks up, so that every register and SRAM clock pin sits behind the
# same number of stages. Sinks are cut into local clusters by recursive bisection, which splits
# first at any gap wider than 6 um (an SRAM column), so no cluster spans a column. Each clock gate
# is cloned once for each cluster of its own registers, and the copy takes the place of a leaf
# buffer. The leaf drivers are then grouped the same way, level by level, up to one root, and the
# levels are balanced from the top down at the slow corner.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster sizes and cells
# A leaf cluster holds at most 20 sinks within 20 um (width plus height). A gate's cluster may be
# larger, since small gates split by the same rule left 410 copies driving one or two registers.
set leaf_sinks 20
set leaf_span [expr { round(20.0 * $dbu) }]
set gate_sinks 16
set gate_span [expr { round(30.0 * $dbu) }]
set branch_levels 4
set gap [expr { round(6.0 * $dbu) }]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
# Above the first branch level the wires are long, and LVT stages there took 55 to 65 ps at the
# slow corner, so the trunk is SLVT.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]

# Recursive bisection
# Items are {x y payload}. A set over the limit or the span is cut into k = ceil(n / limit) parts
# of nearly equal size: at the gap nearest the proportional cut, if any, else across its longer side.
proc clock_partition { items limit gap { span 1e12 } } {
  set count [llength $items]
  set by_x [lsort -integer -index 0 $items]
  set by_y [lsort -integer -index 1 $items]
  set width [expr { [lindex $by_x end 0] - [lindex $by_x 0 0] }]
  set height [expr { [lindex $by_y end 1] - [lindex $by_y 0 1] }]
  if { $count <= $limit && ($width + $height <= $span || $count == 1) } {
    return [list $items]
  }
  set parts [expr { max(2, ($count + $limit - 1) / $limit) }]
  set cut [expr { $count * ($parts / 2) / $parts }]

  set best -1
  for { set index 1 } { $index < $count } { incr index } {
    if { [lindex $by_x $index 0] - [lindex $by_x [expr { $index - 1 }] 0] > $gap } {
      if { $best < 0 || abs($index - $cut) < abs($best - $cut) } {
        set best $index
      }
    }
  }
  if { $best > 0 } {
    set sorted $by_x
    set cut $best
  } else {
    set sorted [expr { $width >= $height ? $by_x : $by_y }]
  }
  return [concat \
    [clock_partition [lrange $sorted 0 [expr { $cut - 1 }]] $limit $gap $span] \
    [clock_partition [lrange $sorted $cut end] $limit $gap $span]]
}

# Centre of a cluster's bounding box, where its driver goes
proc clock_centre { items } {
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  return [list [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }] [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }]]
}

# A driver that would land on an SRAM or its halo goes to the nearer side of the column. The halo
# is the rows' (MACRO_ROWS_HALO_X, which the flow no longer holds at this stage).
set ::clock_macro_boxes {}
set halo [expr { round(1.08 * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [list [expr { [$box xMin] - $halo }] [$box yMin] [expr { [$box xMax] + $halo }] [$box yMax]]
  }
}

proc clock_free_x { x y } {
  foreach box $::clock_macro_boxes {
    lassign $box x_min y_min x_max y_max
    if { $x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max } {
      return [expr { $x - $x_min < $x_max - $x ? $x_min : $x_max }]
    }
  }
  return $x
}

proc clock_driver { master name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm [expr { [string match ICG* [$master getName]] ? "GCLK" : "Y" }]] connect $net
  set x [clock_free_x $x $y]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_output { inst } {
  return [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]]
}

proc clock_move { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc clock_pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Sinks of the clock port
set clock_port [$block findBTerm $::env(CLOCK_TREE_PORT)]
set clock_net [$clock_port getNet]
set gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend gates [$iterm getInst]
  } else {
    lappend sinks [concat [clock_pin_xy $iterm] [list $iterm]]
  }
}
utl::info FLW 990 "Clock tree: [llength $sinks] sinks and [llength $gates] clock gates on $::env(CLOCK_TREE_PORT)."

# Clock gates, one copy a cluster of their registers
# The first cluster keeps the synthesized gate; the copies share its enable and test enable.
# Every leaf driver's output net is named clock_*_net.
set leaf_drivers {}
set gate_copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend gated [concat [clock_pin_xy $iterm] [list $iterm]]
    }
  }
  set index 0
  foreach cluster [clock_partition $gated $gate_sinks $gap $gate_span] {
    lassign [clock_centre $cluster] x y
    set name "clock_gate_[llength $leaf_drivers]"
    if { $index == 0 } {
      set copy $gate
      $copy swapMaster $gate_master
      set x [clock_free_x $x $y]
      $copy setLocation [expr { $x - [$gate_master getWidth] / 2 }] [expr { $y - [$gate_master getHeight] / 2 }]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      clock_move [$copy findITerm GCLK] $copy_net
    } else {
      set copy [clock_driver $gate_master "[$gate getName]_copy$index" $x $y]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [[$copy findITerm GCLK] getNet]
      $copy_net rename "${name}_net"
      incr gate_copies
    }
    foreach item $cluster {
      clock_move [lindex $item 2] $copy_net
    }
    lappend leaf_drivers [list $x $y [$copy findITerm CLK]]
    incr index
  }
  odb::dbNet_destroy $gated_net
}
utl::info FLW 991 "Clock tree: $gate_copies copies of [llength $gates] clock gates."

# One driver for each cluster of items, at its centre
proc clock_group { items limit gap span master prefix } {
  set drivers {}
  set index 0
  foreach cluster [clock_partition $items $limit $gap $span] {
    lassign [clock_centre $cluster] x y
    set driver [clock_driver $master "${prefix}_$index" $x $y]
    set net [[$driver findITerm Y] getNet]
    foreach item $cluster {
      clock_move [lindex $item 2] $net
    }
    lappend drivers [list $x $y [$driver findITerm A]]
    incr index
  }
  return $drivers
}

# Leaf buffers for the other registers and the SRAMs
set leaves [clock_group $sinks $leaf_sinks $gap $leaf_span $leaf_master clock_leaf]
lappend leaf_drivers {*}$leaves
utl::info FLW 992 "Clock tree: [llength $leaves] leaf buffers, [llength $leaf_drivers] leaf drivers in all."

# Branch levels up to the root
# Every level has the same fanout, the least that reaches one root in branch_levels levels. A
# branch may span a column, since its wires cross on M5 and M6.
set nodes $leaf_drivers
set fanout [expr { int(ceil(pow([llength $nodes], 1.0 / $branch_levels) - 1e-9)) }]
for { set level 1 } { $level <= $branch_levels } { incr level } {
  set master [expr { $level == $branch_levels ? $root_master : ($level > 1 ? $trunk_master : $branch_master) }]
  set nodes [clock_group $nodes $fanout 1e12 1e12 $master clock_branch_$level]
  utl::info FLW 993 "Clock tree: level $level, [llength $nodes] buffers of fanout $fanout at most."
}
if { [llength $nodes] != 1 } {
  utl::error FLW 994 "Clock tree: [llength $nodes] roots after $branch_levels levels."
}

# The root stands at the middle of the tree, and a buffer beside the clock pin drives it, so that
# the wire from the pin to the middle has a single load.
set root [[lindex $nodes 0 2] getInst]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr { max([$core xMin], min([$core xMax] - [$root_master getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2)) }]
set pin_y [expr { max([$core yMin], min([$core yMax] - [$root_master getHeight], ([$pin_box yMin] + [$pin_box yMax]) / 2)) }]
set pin_buffer [clock_driver $root_master clock_pin_buffer $pin_x $pin_y]
clock_move [$root findITerm A] [[$pin_buffer findITerm Y] getNet]
[$pin_buffer findITerm A] connect $clock_net

# Repeaters on the trunk
# Where CLOCK_TREE_REPEAT_UM is set, each wire from a branch above the first level to one of its
# loads gets a buffer every so many um. Global routing of r9 read 116 ps on one of the root's wires
# (slew 347 ps) where the placement estimate had 40 to 50, so the long wires' share of the skew was
# not balanced.
set repeaters 0
if { [info exists ::env(CLOCK_TREE_REPEAT_UM)] } {
  set step [expr { round($::env(CLOCK_TREE_REPEAT_UM) * $dbu) }]
  set drivers [list $root]
  for { set level $branch_levels } { $level > 1 } { incr level -1 } {
    set next {}
    foreach driver $drivers {
      set net [[$driver findITerm Y] getNet]
      lassign [clock_pin_xy [$driver findITerm Y]] driver_x driver_y
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        lappend next [$load getInst]
        lassign [clock_pin_xy $load] load_x load_y
        set count [expr { (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $step }]
        for { set index $count } { $index >= 1 } { incr index -1 } {
          set fraction [expr { double($index) / ($count + 1) }]
          set repeater [clock_driver $trunk_master "clock_repeater_$repeaters" \
            [expr { round($driver_x + $fraction * ($load_x - $driver_x)) }] \
            [expr { round($driver_y + $fraction * ($load_y - $driver_y)) }]]
          clock_move $load [[$repeater findITerm Y] getNet]
          [$repeater findITerm A] connect $net
          set load [$repeater findITerm A]
          incr repeaters
        }
      }
    }
    set drivers $next
  }
  utl::info FLW 989 "Clock tree: $repeaters repeaters on the trunk's wires."
}

# The tree's cells are legalized before they are balanced, since legalization moved some by up to
# 19 um.
detailed_placement

# Balance
# The target is the 75th percentile of the sinks' arrivals at the slow corner before balancing.
# Top down, the branches of each level and then the leaf drivers are compared with it by the mean
# arrival of their sinks: an early one gets a small buffer in front, a late leaf driver is made
# stronger. The skew closes mostly from below, within the insertion budget.
proc clock_leaf_nets { net } {
  if { [string match clock_gate_*_net [$net getName]] || [string match clock_leaf_*_net [$net getName]] } {
    return [list [$net getName]]
  }
  set nets {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend nets {*}[clock_leaf_nets [[clock_output [$iterm getInst]] getNet]]
    }
  }
  return $nets
}

proc clock_sink_arrivals { net } {
  estimate_parasitics -placement
  set arrivals {}
  foreach leaf_net [clock_leaf_nets $net] {
    foreach pin [get_pins -of_objects [get_nets $leaf_net] -filter "direction == input"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

proc clock_mean_arrival { nets } {
  set sum 0.0
  set count 0
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $sum / max(1, $count) }]
}

set stronger [dict create BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L \
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set early_window 6
set late_window 20
set delays 0
set upsized 0
set_propagated_clock [all_clocks]
set arrivals [clock_sink_arrivals $clock_net]
set target [lindex $arrivals [expr { 3 * [llength $arrivals] / 4 }]]
for { set level [expr { $branch_levels - 1 }] } { $level >= 0 } { incr level -1 } {
  for { set round 0 } { $round < 2 } { incr round } {
    estimate_parasitics -placement
    set means [dict create]
    foreach net [$block getNets] {
      set name [$net getName]
      if { ($level > 0 && [string match "clock_branch_${level}_*_net" $name])
           || ($level == 0 && ([string match clock_gate_*_net $name] || [string match clock_leaf_*_net $name])) } {
        dict set means [[$net getFirstOutput] getInst] [clock_mean_arrival [clock_leaf_nets $net]]
      }
    }
    set sorted [lsort -real [dict values $means]]
    utl::info FLW 995 [format "Clock tree balance, level %d round %d: means %.0f to %.0f ps, target %.0f ps." \
      $level $round [lindex $sorted 0] [lindex $sorted end] $target]
    dict for {driver mean} $means {
      set input [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
      if { $mean < $target - $early_window } {
        set delay [clock_driver $delay_master "clock_delay_$delays" {*}[clock_pin_xy $input]]
        [$delay findITerm A] connect [$input getNet]
        clock_move $input [[$delay findITerm Y] getNet]
        incr delays
      } elseif { $mean > $target + $late_window && $level == 0 } {
        set master [[$driver getMaster] getName]
        if { [dict exists $stronger $master] } {
          $driver swapMaster [$db findMaster [dict get $stronger $master]]
          incr upsized
        }
      }
    }
    detailed_placement
  }
}

# The result
set arrivals [clock_sink_arrivals $clock_net]
utl::info FLW 996 [format "Clock tree: %d delay buffers, %d drivers upsized; %d sinks at %.0f to %.0f ps (slow, placement)." \
  $delays $upsized [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]

# Balance on global-route parasitics
# Routed, the tree reads differently from the placement estimate that it was balanced on: r11's
# routed tree spread from 300 to 445 ps at the slow corner, where the balance above had closed it at
# placement, since the subtrees that the estimate read early came late with their balancing buffers
# in front, and branches whose wires detour came later still. With CLOCK_TREE_GRT_BALANCE set to a
# number of passes, the design is routed globally, and each pass reads the arrivals at both corners
# on the global route's parasitics, lets flow/scripts/clock_balance.py choose edits (a balancing
# buffer removed, a delay buffer put ahead of an early node, a node moved up to its parent's or
# grandparent's input net), and routes the nets that the edits changed again. Before timing repair
# slack says nothing, so the balance judges arrivals alone; it keeps the port registers within
# their starting distance from their mean and never makes a corner's latest arrival or skew larger.
# The global route stage routes the design again after its repairs, and its congestion detours
# other trunk wires (r12: clock_repeater_0_net 111 um for 36 um between its pins), so that stage
# balances the tree once more on its own route (flow/scripts/grt_post.tcl).
if { [info exists ::env(CLOCK_TREE_GRT_BALANCE)] && $::env(CLOCK_TREE_GRT_BALANCE) > 0 } {
  source $::env(FLOW_SCRIPTS)/clock_balance.tcl
  set ::clock_tree_built 1
  source $::env(PSP_SDC_FILE)
  set_propagated_clock [all_clocks]
  # The platform's layer adjustment, which the global route stage sets from FASTROUTE_TCL
  set_global_routing_layer_adjustment $::env(MFG_SIGNAL_LAYERS) 0.25
  pin_access
  global_route -congestion_iterations 30 -allow_congestion
  clock_balance_passes $::env(RESULTS_DIR)/clock_grt_balance $::env(CLOCK_TREE_GRT_BALANCE) \
    $::env(CLOCK_TREE_GRT_EDITS) $::env(CLOCK_TREE_GRT_BAND_PS) $delay_master clock_delay_g
  # The steps that follow judge on the placement estimate, as without this balance.
  estimate_parasitics -placement
}

# The gate copies multiply the loads on each enable net (up to 61), which placement's repair did
# not see, so the design is repaired again.
repair_design_helper
