# Timing and slew ECO on the routed database (run by flow/stage.sh through the flow's 'run' target)
#
# Reads 6_final.odb with its own extracted parasitics, repairs slew, setup and hold with the
# resizer, buffers an output port that meets a flop, legalizes only new and resized cells,
# takes the wires off the nets whose pins changed and writes 6_0_eco_unrouted.odb of the ECO variant;
# eco_route.tcl routes them. ECO_STOP = repair ends the run after the repairs,
# with the slack printed, and writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(PSP_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc report_eco_timing { label } {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -format end -max_count 20
}

set block [ord::get_db_block]
report_eco_timing before

# Connectivity before the edits
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set before_nets [$net getName] [lsort $terms]
}

# The rules' padding before the legalization below, and their routing layers
source $::env(FLOW_SCRIPTS)/mfg_rules.tcl
remove_fillers
global_route -start_incremental

# Output ports driven straight by a flop
foreach port $::env(ECO_BUFFER_PORTS) {
  set bterm [$block findBTerm $port]
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential] } {
    continue
  }
  # Beside the flop, so that the buffer drives the wire to the port: placed at the port, it left
  # the flop driving that wire, at 484 ps of slew (run r8e).
  lassign [[$driver getInst] getLocation] x y
  set net [get_nets [[$bterm getNet] getName]]
  insert_buffer -net $net -buffer_cell $::env(ECO_PORT_BUFFER) \
    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
    -buffer_name eco_port_buffer_[regsub -all {[\[\]]} $port _]
}

# Input ports that reach a flop with no buffer between
# Setup repair after the tree removes the flow's port buffers where it gains by it, which left
# scan_in[0], [6] and [7] on their chains' first flops (run r9). Placed at the port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
       || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isSequential] } {
      set direct 1
    }
  }
  if { !$direct } {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_PORT_BUFFER) \
    -location [list [expr { [$box xCenter] / 1000.0 }] [expr { [$box yCenter] / 1000.0 }]] \
    -buffer_name eco_port_buffer_[regsub -all {[\[\]]} [$bterm getName] _]
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_eco_timing design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_utilization 70
report_eco_timing setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization 70
report_eco_timing hold

# Slew left after repair
# The resizer reads the routed nets' extracted parasitics but judges its own new buffers by
# wire-load models, so a few long nets stay over the limit (run r10: 13 pins at the slow corner,
# the worst 100 um from a BUFx5). Each such net gets a buffer halfway between its driver and the
# middle of its loads.
sta::with_output_to_variable slew_report {
  report_check_types -max_slew -violators -format end
}
set slew_nets [dict create]
foreach line [split $slew_report \n] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
    set pin [sta::find_pin $pin_name]
    if { $pin ne "NULL" && $pin ne "" } {
      set net [sta::sta_to_db_net [$pin net]]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set slew_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $slew_nets {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
    incr loads
  }
  if { $loads == 0 } {
    continue
  }
  set x [expr { ($driver_x + $sum_x / $loads) / 2000.0 }]
  set y [expr { ($driver_y + $sum_y / $loads) / 2000.0 }]
  insert_buffer -net [get_nets $name] -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name eco_slew_buffer
}
utl::info FLW 942 "[dict size $slew_nets] nets over the slew limit got a buffer halfway."
report_eco_timing slew

if { [env_var_equals ECO_STOP repair] } {
  exit
}

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed, moved or belong to a new or resized cell lose their wires
set changed {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set terms {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName]"
    set old [expr { [dict exists $before_insts [$inst getName]] ? [dict get $before_insts [$inst getName]] : {} }]
    if { $old eq {} || [lindex $old 0] ne [[$inst getMaster] getName] || [lindex $old 1] ne [$inst getLocation] } {
      set moved 1
    }
  }
  if { $moved || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $terms] } {
    lappend changed $net
  }
}
foreach net $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 940 "[llength $changed] nets rerouted after the ECO."
global_route -end_incremental

# Trunk guides below the clock layers
# Global routing keeps the tree's nets on M5 and M6, except for a few long runs of the upper
# branch nets on M3 and M4 (run r10: 32 guides of 5 nets, the detailed router then followed
# them). Such a run is moved to the clock layer of its direction, with a via stack at each end
# down to the layer it left, so that the router reads the rule from the guides.
set tech [ord::get_db_tech]
lassign [split $::env(MFG_CLOCK_LAYERS) -] lowest_name highest_name
set lowest [[$tech findLayer $lowest_name] getRoutingLevel]
set highest [[$tech findLayer $highest_name] getRoutingLevel]
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
set lifted 0
set lifted_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      set trunk 1
    }
  }
  if { !$trunk } {
    continue
  }
  set count $lifted
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    set box [$guide getBox]
    if { $level >= $lowest || $layer ne [$guide getViaLayer] || max([$box dx], [$box dy]) <= $gcell } {
      continue
    }
    set target $lowest
    while { $target <= $highest && [[$tech findRoutingLayer $target] getDirection] ne [$layer getDirection] } {
      incr target
    }
    if { $target > $highest } {
      continue
    }
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net [$tech findRoutingLayer $target] [$tech findRoutingLayer $target] $box 0
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set ends [list [odb::new_Rect [$box xMin] [$box yMin] [expr { [$box xMin] + $gcell }] [$box yMax]] \
                     [odb::new_Rect [expr { [$box xMax] - $gcell }] [$box yMin] [$box xMax] [$box yMax]]]
    } else {
      set ends [list [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [expr { [$box yMin] + $gcell }]] \
                     [odb::new_Rect [$box xMin] [expr { [$box yMax] - $gcell }] [$box xMax] [$box yMax]]]
    }
    foreach end $ends {
      for { set step $level } { $step < $target } { incr step } {
        odb::dbGuide_create $net [$tech findRoutingLayer $step] [$tech findRoutingLayer [expr { $step + 1 }]] $end 0
      }
    }
    incr lifted
  }
  if { $lifted > $count } {
    incr lifted_nets
  }
}
utl::info FLW 941 "$lifted trunk guides below $lowest_name moved up on $lifted_nets nets."

set eco_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_VARIANT)]
file mkdir $eco_dir
write_db $eco_dir/6_0_eco_unrouted.odb
