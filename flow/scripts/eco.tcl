# Timing and slew ECO on the routed database (run by flow/stage.sh through the flow's 'run' target)
#
# Reads 6_final.odb with its own extracted parasitics, repairs slew, setup and hold with the
# resizer, buffers an output port that meets a flop, legalizes only new and resized cells,
# takes the wires off the nets whose pins changed and writes 6_0_eco_unrouted.odb of the ECO variant;
# eco_route.tcl routes them. ECO_STOP = repair ends the run after the repairs,
# with the slack printed, and writes nothing.
#
# flow/stage.sh runs it once a round (ECO_ROUND, from 1), on the routed result of the round before.
# The margins may be lists with one value a round; a round past the list's end takes its last value.
source $::env(SCRIPTS_DIR)/load.tcl

# The design without the flow's copy of the constraints, which are read once below: with both, the
# input delays that count from a reference register were set twice, and the timer crashed on the
# first report of the top (ORD-2018 in enqueueRefPinInputDelays, t17).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set ::eco_round 1
if { [info exists ::env(ECO_ROUND)] } {
  set ::eco_round $::env(ECO_ROUND)
}
# A later round's buffers take its number, so that their names stay apart from the first round's.
set eco_prefix [expr { $::eco_round > 1 ? "eco$::eco_round" : "eco" }]
proc eco_value { name { default "" } } {
  set values $default
  if { [info exists ::env($name)] } {
    set values $::env($name)
  }
  if { [llength $values] == 0 } {
    utl::error FLW 943 "eco.tcl: $name is not set."
  }
  return [lindex $values [expr { min($::eco_round, [llength $values]) - 1 }]]
}
set slew_margin [eco_value ECO_SLEW_MARGIN]
set cap_margin [eco_value ECO_CAP_MARGIN]
set setup_margin [eco_value ECO_SETUP_MARGIN]
set hold_margin [eco_value ECO_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)]
# The resizer counts macros into the utilization: the top's slices fill 90% of its core.
set max_utilization [eco_value ECO_MAX_UTILIZATION 70]
utl::info FLW 944 "ECO round $::eco_round of [file tail $::env(RESULTS_DIR)]: slew margin $slew_margin%,\
  setup margin $setup_margin ps, hold margin $hold_margin ps."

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

# Free tracks beside the runs past a hardened block
# Over a block only its free top layer is left (M7 at the top) and no row, so a net that runs past
# a slice goes 40 to 250 um with no buffer, beside its neighbours at the layer's minimum pitch.
# Sign-off's extraction put 51 fF of coupling on the run of key_fill_key[239] to u_slice3 (246 um),
# 540 ps of slew at the slice's first cell with a BUFx16f driving, and a BUFx2 on a 208 um APB run
# gave 387 ps (t18 with r10p). With ECO_CROSSING_MASTERS set (empty leaves the nets), the track
# midway between each two reserved tracks of ECO_CROSSING_LAYER is blocked over every instance of
# those masters, so that each run there has a free track on each side. A rule with that spacing
# stopped the global router (GRT-0228, edge usage over its limit), so the tracks are blocked
# instead. They are blocked before the incremental route starts, which reads its capacities then.
# A clock net's rule wants double spacing, and over a block the blocked track is its only legal
# one (every fourth track is reserved), so a blocked track within three tracks of a clock wire
# stays open: on t18's routed top (run t18c) two branches of the APB clock's tree were left with
# M7 spacing violations beside blocked tracks.
set crossing_masters [expr { [info exists ::env(ECO_CROSSING_MASTERS)] ? $::env(ECO_CROSSING_MASTERS) : {} }]
set crossing_boxes {}
if { [llength $crossing_masters] > 0 } {
  set crossing_layer [[ord::get_db_tech] findLayer [eco_value ECO_CROSSING_LAYER]]
  if { $crossing_layer eq "NULL" || [$crossing_layer getDirection] ne "VERTICAL" } {
    utl::error FLW 920 "eco.tcl: ECO_CROSSING_LAYER is not a vertical routing layer."
  }
  set half_width [expr { [$crossing_layer getWidth] / 2 }]
  set tracks [[$block findTrackGrid $crossing_layer] getGridX]
  set track_pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]

  # Clock columns
  set clock_spans {}
  set clock_nets 0
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL"
         || ([$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL") } {
      continue
    }
    set found 0
    $path_iterator begin [$net getWire]
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] || [$shape getTechLayer] ne $crossing_layer } {
          continue
        }
        lappend clock_spans [list [expr { [$shape xMin] - 3 * $track_pitch }] [expr { [$shape xMax] + 3 * $track_pitch }] \
          [$shape yMin] [$shape yMax]]
        set found 1
      }
    }
    incr clock_nets $found
  }

  set blocked 0
  set spared 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $crossing_masters } {
      continue
    }
    set box [$inst getBBox]
    lappend crossing_boxes $box
    # A later round finds the tracks blocked already.
    set present 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if { [$shape getTechLayer] eq $crossing_layer && [$shape yMin] == [$box yMin] && [$shape yMax] == [$box yMax] } {
        set present 1
        break
      }
    }
    if { $present } {
      continue
    }
    for { set index 2 } { $index < [llength $tracks] } { incr index 4 } {
      set track [lindex $tracks $index]
      if { $track - $half_width < [$box xMin] || $track + $half_width > [$box xMax] } {
        continue
      }
      set clock 0
      foreach span $clock_spans {
        lassign $span low high bottom top
        if { $track >= $low && $track <= $high && $bottom < [$box yMax] && $top > [$box yMin] } {
          set clock 1
          break
        }
      }
      if { $clock } {
        incr spared
        continue
      }
      odb::dbObstruction_create $block $crossing_layer [expr { $track - $half_width }] [$box yMin] \
        [expr { $track + $half_width }] [$box yMax]
      incr blocked
    }
  }

  # Blocked tracks by index, this round's and an earlier round's
  set track_origin [lindex $tracks 0]
  set blocked_tracks [dict create]
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if { [$shape getTechLayer] ne $crossing_layer } {
      continue
    }
    foreach box $crossing_boxes {
      if { [$shape yMin] == [$box yMin] && [$shape yMax] == [$box yMax] } {
        set index [expr { ([$shape xMin] + $half_width - $track_origin) / $track_pitch }]
        dict lappend blocked_tracks $index [list [$shape yMin] [$shape yMax]]
        break
      }
    }
  }
  if { [llength $crossing_boxes] == 0 } {
    utl::error FLW 921 "eco.tcl: no instance of ECO_CROSSING_MASTERS ($crossing_masters)."
  }
  utl::info FLW 924 "$blocked tracks of [$crossing_layer getName] blocked over [llength $crossing_boxes] instances of\
    $crossing_masters, $spared left open beside the wires of $clock_nets clock nets."
}

# Hardened blocks that the global router must cross on their free top layer are CORE cells for
# the global router's calls alone, as in the global-route stage (flow/scripts/grt_blocks.tcl); the
# placer and the detailed router see them as the blocks they are.
proc eco_block_class { class } {
  if { [info exists ::env(GRT_OPEN_MASTERS)] } {
    foreach name $::env(GRT_OPEN_MASTERS) {
      [[ord::get_db] findMaster $name] setType $class
    }
  }
}
eco_block_class CORE
global_route -start_incremental
eco_block_class BLOCK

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
    -buffer_name ${eco_prefix}_port_buffer_[regsub -all {[\[\]]} $port _]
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
    -buffer_name ${eco_prefix}_port_buffer_[regsub -all {[\[\]]} [$bterm getName] _]
}

# Port registers late on the tree
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival.
# In r10 the latest were 60 ps after the mean at the slow corner (129 of 2,299), under the trunk's
# longest branches. With ECO_PORT_SKEW_PS set (one value a round; 0 leaves the tree), the port
# registers later than the mean by more than that at the slow corner move, for each leaf driver, to
# a copy of it that the leaf driver's parent's own input drives, which takes one stage out of their
# path. The copy shares the leaf driver's other inputs (a clock gate's enables).
set skew_limit [eco_value ECO_PORT_SKEW_PS 0]
if { $skew_limit > 0 } {
  set clock_name $::env(CLOCK_TREE_PORT)
  set mean [mean_clock_arrival $clock_name slow]
  set port_registers [dict create]
  # Sign-off's functional mode holds scan_en and scan_mode at 0, so the scan ports reach no register.
  foreach port [all_inputs -no_clocks] {
    if { [string match scan_* [get_name $port]] } {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set port_registers [get_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
    }
  }
  foreach port [all_outputs] {
    if { [string match scan_* [get_name $port]] } {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      dict set port_registers [get_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
    }
  }
  set groups [dict create]
  set early 0
  # The timer's names have no escapes, the database's have.
  dict for {name cell} $port_registers {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" || ![[$inst getMaster] isSequential] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
      continue
    }
    set arrival [get_property [sta::find_pin $name/CLK] arrival_max_rise]
    if { $arrival < $mean - $skew_limit } {
      incr early
    } elseif { $arrival > $mean + $skew_limit } {
      set leaf [[[$clock_iterm getNet] getFirstOutput] getInst]
      dict lappend groups [$leaf getName] $clock_iterm
    }
  }
  set moved 0
  set copies 0
  dict for {leaf_name iterms} $groups {
    set leaf [$block findInst $leaf_name]
    set leaf_master [$leaf getMaster]
    set leaf_clock [$leaf findITerm [expr { [string match ICG* [$leaf_master getName]] ? "CLK" : "A" }]]
    set parent [[[$leaf_clock getNet] getFirstOutput] getInst]
    set parent_clock [$parent findITerm [expr { [string match ICG* [[$parent getMaster] getName]] ? "CLK" : "A" }]]
    if { $parent_clock eq "NULL" || [$parent_clock getNet] eq "NULL" } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set copy_name ${eco_prefix}_skew_$copies
    set copy [odb::dbInst_create $block $leaf_master $copy_name]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    foreach input [$leaf getITerms] {
      set pin_name [[$input getMTerm] getName]
      if { [$input isInputSignal] && $input ne $leaf_clock && [$input getNet] ne "NULL" } {
        [$copy findITerm $pin_name] connect [$input getNet]
      }
    }
    [$copy findITerm [[$leaf_clock getMTerm] getName]] connect [$parent_clock getNet]
    [$copy findITerm [expr { [string match ICG* [$leaf_master getName]] ? "GCLK" : "Y" }]] connect $copy_net
    $copy setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
    $copy setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
      incr moved
    }
    incr copies
  }
  global_connect
  set latest 0.0
  dict for {name cell} $port_registers {
    set pin [sta::find_pin $name/CLK]
    if { $pin ne "NULL" && $pin ne "" } {
      set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
    }
  }
  utl::info FLW 949 [format "Port registers: %d later than the mean (%.1f ps, slow) by over %s ps moved to %d leaf copies one stage up; %d earlier by over it; latest now %.1f ps with the new nets by wire-load models." \
    $moved $mean $skew_limit $copies $early $latest]
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_eco_timing design
# ECO_GATE_CLONING 0 keeps setup repair from copying gates. A round on the routed result of the
# first placed its copies away from their drivers, judged them by wire-load models, and lost 32 ps
# on the allocation loop through one of them once routed (r10's second round).
set setup_args {}
if { ![eco_value ECO_GATE_CLONING 1] } {
  lappend setup_args -skip_gate_cloning
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization {*}$setup_args
report_eco_timing setup
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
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
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] } {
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
    -buffer_name ${eco_prefix}_slew_buffer
}
utl::info FLW 942 "[dict size $slew_nets] nets over the slew limit got a buffer halfway."
report_eco_timing slew

# Repeaters on long output-port nets
# The flow's repair leaves a port's slew alone, whether the level sets a limit on its outputs (the
# top) or not (the slice, whose timing view then gives the driver's slew at the pin, not the
# wire's). In r10 the buffers beside the scan chains' last flops drove up to 240 um to the north
# edge, 245 to 483 ps at the slice's pins, and the top's buffer behind scan_out[1] saw 511 ps (flat
# timing of t17). With ECO_PORT_REPEATER_UM set (0 leaves the nets), an output port farther than
# that from its driver gets repeaters at equal steps on the line between them, each placed on the
# nearest free site by the legalization below. Only the port's own branch is buffered; the
# driver's other loads stay.
set repeater_um [eco_value ECO_PORT_REPEATER_UM 0]
set repeated_nets 0
set repeaters 0
if { $repeater_um > 0 } {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
         || [$net isDoNotTouch] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set box [$bterm getBBox]
    set port_x [$box xCenter]
    set port_y [$box yCenter]
    set distance [expr { (abs($port_x - $driver_x) + abs($port_y - $driver_y)) / 1000.0 }]
    set count [expr { int(ceil($distance / $repeater_um)) - 1 }]
    if { $count < 1 } {
      continue
    }
    # From the port back to the driver: each new repeater drives the one after it. The resizer
    # adds a number to the name, so a new repeater is found as the new driver of its load's net.
    set load [sta::get_port_pin [get_ports [$bterm getName]]]
    set load_net [$bterm getNet]
    for { set step $count } { $step >= 1 } { incr step -1 } {
      set x [expr { ($driver_x + ($port_x - $driver_x) * $step / ($count + 1.0)) / 1000.0 }]
      set y [expr { ($driver_y + ($port_y - $driver_y) * $step / ($count + 1.0)) / 1000.0 }]
      set name ${eco_prefix}_port_repeater_${step}_[regsub -all {[\[\]]} [$bterm getName] _]
      insert_buffer -net [get_nets [$load_net getName]] -load_pins [list $load] \
        -buffer_cell $::env(ECO_PORT_BUFFER) -location [list $x $y] -buffer_name $name
      if { $step == $count } {
        set new_driver [[$bterm getNet] getFirstOutput]
      } else {
        set new_driver [[$load_iterm getNet] getFirstOutput]
      }
      set inst [expr { $new_driver eq "NULL" ? "NULL" : [$new_driver getInst] }]
      if { $inst eq "NULL" || ![string match $name* [$inst getName]] } {
        utl::error FLW 935 "eco.tcl: repeater $name was not made."
      }
      set load_iterm [$inst findITerm A]
      set load [sta::find_pin [$inst getName]/A]
      set load_net [$load_iterm getNet]
      incr repeaters
    }
    incr repeated_nets
  }
  utl::info FLW 936 "$repeaters repeaters on $repeated_nets output-port nets longer than $repeater_um um."
  report_eco_timing repeaters
}

# Nets that run past a hardened block
# Every signal net whose pins span more than ECO_CROSSING_UM of such a block's height gets
# ECO_CROSSING_BUFFER as its driver (a buffer is resized, any other driver gets one beside it) and
# dont_touch, so that later repairs leave the run whole. Such nets, and any other net with a wire on
# a blocked track, lose their wires and are routed again.
if { [llength $crossing_boxes] > 0 } {
  set crossing_um [eco_value ECO_CROSSING_UM 40]
  set crossing_buffer [[ord::get_db] findMaster [eco_value ECO_CROSSING_BUFFER]]
  if { $crossing_buffer eq "NULL" } {
    utl::error FLW 925 "eco.tcl: ECO_CROSSING_BUFFER is not in the libraries."
  }
  set dbu [$block getDbUnitsPerMicron]
  set crossing_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $ys] < 2 } {
      continue
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set run 0
    foreach box $crossing_boxes {
      set run [expr { max($run, min($high, [$box yMax]) - max($low, [$box yMin])) }]
    }
    if { $run > $crossing_um * $dbu } {
      lappend crossing_nets $net
    }
  }

  set resized 0
  set inserted 0
  set routed {}
  foreach net $crossing_nets {
    set driver [$net getFirstOutput]
    set master [expr { $driver eq "NULL" ? "NULL" : [[$driver getInst] getMaster] }]
    # A wider buffer or an SLVT one as wide stays, one as wide of another threshold voltage is
    # swapped: ten key bits into u_slice3 kept RVT BUFx16f drivers in t18c and ended 321 to 356 ps
    # at the slice's pins.
    if { $master ne "NULL" && ($master eq $crossing_buffer || ([string match BUF* [$master getName]]
         && ([$master getWidth] > [$crossing_buffer getWidth]
             || ([$master getWidth] == [$crossing_buffer getWidth] && [string match *_SL [$master getName]])))) } {
      lappend routed $net
      continue
    }
    if { $master ne "NULL" && [string match BUF* [$master getName]] } {
      [$driver getInst] swapMaster $crossing_buffer
      lappend routed $net
      incr resized
      continue
    }
    # A block's pin, a port or a logic cell drives: the new buffer goes beside it and takes over the
    # run, found as the new driver of one of the loads.
    set load "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set load $iterm
        break
      }
    }
    if { $load eq "NULL" } {
      lappend routed $net
      continue
    }
    if { $driver eq "NULL" } {
      set box [[lindex [$net getBTerms] 0] getBBox]
    } else {
      set box [$driver getBBox]
    }
    set name ${eco_prefix}_crossing_buffer
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [$crossing_buffer getName] \
      -location [list [expr { double([$box xCenter]) / $dbu }] [expr { double([$box yCenter]) / $dbu }]] \
      -buffer_name $name
    set new_driver [[$load getNet] getFirstOutput]
    if { $new_driver eq "NULL" || ![string match $name* [[$new_driver getInst] getName]] } {
      utl::error FLW 922 "eco.tcl: the buffer on [$net getName] was not made."
    }
    lappend routed [$load getNet]
    incr inserted
  }

  # Wires on the blocked tracks
  set crossing [dict create]
  foreach net $routed {
    dict set crossing $net 1
  }
  set blocked_nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $crossing $net] } {
      continue
    }
    set hit 0
    $path_iterator begin [$net getWire]
    while { !$hit && [$path_iterator getNextPath $path] } {
      while { !$hit && [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] || [$shape getTechLayer] ne $crossing_layer } {
          continue
        }
        set first [expr { int(ceil(double([$shape xMin] - $half_width - $track_origin) / $track_pitch)) }]
        set last [expr { int(floor(double([$shape xMax] + $half_width - $track_origin) / $track_pitch)) }]
        for { set index $first } { $index <= $last && !$hit } { incr index } {
          if { ![dict exists $blocked_tracks $index] } {
            continue
          }
          foreach span [dict get $blocked_tracks $index] {
            if { [$shape yMin] < [lindex $span 1] && [$shape yMax] > [lindex $span 0] } {
              set hit 1
              break
            }
          }
        }
      }
    }
    if { $hit } {
      lappend routed $net
      incr blocked_nets
    }
  }

  # The incremental global route takes up only the nets whose connections changed, so one pin of
  # each net is connected again before the runs take dont_touch.
  foreach net $routed {
    set iterm [$net getFirstOutput]
    if { $iterm eq "NULL" } {
      set iterm [lindex [$net getITerms] 0]
    }
    $iterm disconnect
    $iterm connect $net
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict for {net flag} $crossing {
    $net setDoNotTouch 1
  }
  utl::info FLW 923 "[llength $crossing_nets] nets run past $crossing_masters over $crossing_um um:\
    $resized drivers resized and $inserted buffers added to [$crossing_buffer getName];\
    $blocked_nets other nets had wires on the blocked tracks."
  report_eco_timing crossing
}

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
eco_block_class CORE
global_route -end_incremental
eco_block_class BLOCK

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
    # The router routes the net again along its new guides.
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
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
