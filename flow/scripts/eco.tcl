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

# The constraints' input and output budgets count from the register nearest the mean clock
# arrival, which they pick when they are read. With ECO_PARASITICS_FIRST (one value a round; 0 by
# default) the parasitics are read first, so that the pick is sign-off's, made on the extracted
# clock arrivals. Read before them, round 3 of r10q judged key_req_ready's paths from another
# register: +5 ps there, -2.3 ps at sign-off.
set ::clock_tree_built 1
proc eco_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
set parasitics_first [eco_value ECO_PARASITICS_FIRST 0]
if { $parasitics_first } {
  eco_read_parasitics
}
source $::env(PSP_SDC_FILE)
set_propagated_clock [all_clocks]
if { !$parasitics_first } {
  eco_read_parasitics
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

# Input ports far from their loads
# The flow's buffer on an input port stands where placement put it, beside the port's loads, so the
# port's own drive takes the wire to it: in t26 the scan inputs' buffers stand beside the slices'
# scan pins, about 135 um from their ports, and scan_in[28] reached u_slice3's scan_in[4] with 84.8
# ps of slew and 82.4 ps on the port's net at the slow corner, 1.1 ps short of setup (the top's
# worst path, read with sign-off's constraints; the next input path to a slice had 18.6 ps). With
# ECO_INPUT_REPEATER_UM set (0 leaves the nets), an input port whose net reaches a load farther
# than that from it, and whose worst path at the slow corner has less setup slack than
# ECO_INPUT_REPEATER_SLACK_PS, gets a buffer at the port that drives the net's loads. Only the
# short ones are buffered, since each repeater also takes the port's paths earlier at the fast
# corner, where the scan inputs' hold into the top's own chains is 20.7 ps at worst.
set input_repeater_um [eco_value ECO_INPUT_REPEATER_UM 0]
if { $input_repeater_um > 0 } {
  set input_repeaters 0
  set input_far 0
  foreach input_bterm [$block getBTerms] {
    set input_net [$input_bterm getNet]
    if { [$input_bterm getIoType] ne "INPUT" || [$input_bterm getSigType] ne "SIGNAL" || $input_net eq "NULL"
         || [$input_net getSigType] ne "SIGNAL" || [$input_net isDoNotTouch] } {
      continue
    }
    set input_box [$input_bterm getBBox]
    set input_load_um 0.0
    foreach input_iterm [$input_net getITerms] {
      if { [$input_iterm isInputSignal] } {
        set input_load [$input_iterm getBBox]
        set input_load_um [expr { max($input_load_um, (abs([$input_load xCenter] - [$input_box xCenter]) + abs([$input_load yCenter] - [$input_box yCenter])) / 1000.0) }]
      }
    }
    if { $input_load_um <= $input_repeater_um } {
      continue
    }
    incr input_far
    set input_slack 1e30
    foreach input_path [find_timing_paths -from [get_ports [$input_bterm getName]] -path_delay max -corner slow \
                    -group_path_count 1 -endpoint_path_count 1] {
      set input_slack [expr { min($input_slack, [get_property $input_path slack]) }]
    }
    if { $input_slack >= [eco_value ECO_INPUT_REPEATER_SLACK_PS] } {
      continue
    }
    utl::info FLW 929 [format "Input port %s: a load %.1f um away, setup %.1f ps at the slow corner; a repeater at the port." \
      [$input_bterm getName] $input_load_um $input_slack]
    insert_buffer -net [get_nets [$input_net getName]] -buffer_cell $::env(ECO_PORT_BUFFER) \
      -location [list [expr { [$input_box xCenter] / 1000.0 }] [expr { [$input_box yCenter] / 1000.0 }]] \
      -buffer_name ${eco_prefix}_input_repeater_[regsub -all {[\[\]]} [$input_bterm getName] _]
    incr input_repeaters
  }
  utl::info FLW 988 "$input_repeaters repeaters at the $input_far input ports farther than $input_repeater_um um from a load."
  report_eco_timing "input repeaters"
}

# The registers on the port paths, by the timer's name. Sign-off's functional mode holds scan_en and
# scan_mode at 0, so the scan ports reach no register.
proc eco_port_registers {} {
  set port_registers [dict create]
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
  return $port_registers
}

# Moves each group of clock pins (a dict from a leaf driver's name to the pins) to a copy of its
# leaf driver that the leaf driver's parent's own input drives, placed at the pins' middle; returns
# the pins moved and the copies made.
proc eco_leaf_copies { groups } {
  global block eco_prefix
  if { ![info exists ::eco_leaf_copy_count] } {
    set ::eco_leaf_copy_count 0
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
    set copy_name ${eco_prefix}_skew_$::eco_leaf_copy_count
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
    incr ::eco_leaf_copy_count
  }
  return [list $moved $copies]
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
  set port_registers [eco_port_registers]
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
  lassign [eco_leaf_copies $groups] moved copies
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

# The port registers' clock arrivals at a corner (the slow one by default) on the nets as they
# stand, each midway between early and late as sign-off takes it: a dict from each register's
# instance to its arrival, and the mean. Clock gates are no sinks of the tree, and sign-off leaves
# them out.
proc eco_port_clock_arrivals { { corner slow } } {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  dict for {name cell} [eco_port_registers] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]
         || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL" } {
      continue
    }
    set pin [sta::find_pin $name/CLK]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if { [dict exists $corners $corner] } {
        dict set arrivals $inst [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
  }
  return [list $arrivals [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]]
}

# Leaf copies regrouped
# A round's leaf copies for late port registers hang on the net of the leaf driver's parent, so a
# parent gathers copies round by round, and each one loads it more. In r11 clock_branch_2_26 drove
# 14 copies of rounds 3 and 4 (four with no register left) beside its six branches, 65 fF, and every
# register under it came 52 to 55 ps after the mean at the slow corner, 24 ps of that on the wire
# from it to the copies. With ECO_CLOCK_REGROUP set (one value a round; 0 leaves the tree), on the
# routed nets and before any other change: every ECO leaf copy that clocks nothing is removed; and
# where a port register later than the mean by more than ECO_VT_SKEW_PS hangs on an ECO leaf copy,
# every ECO leaf copy on that copy's parent moves to a new copy of the parent, driven from the
# parent's input net and placed at their middle, so that the parent keeps only its own branches.
set regroup [eco_value ECO_CLOCK_REGROUP 0]
if { $regroup } {
  set regroup_skew [eco_value ECO_VT_SKEW_PS]
  lassign [eco_port_clock_arrivals] regroup_arrivals regroup_mean
  # A copy is an ECO leaf copy by its name (eco_leaf_copies).
  proc eco_is_leaf_copy { inst } {
    return [regexp {^eco[0-9]*_skew_[0-9]+$} [$inst getName]]
  }
  set parents [dict create]
  dict for {inst arrival} $regroup_arrivals {
    if { $arrival <= $regroup_mean + $regroup_skew } {
      continue
    }
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if { [eco_is_leaf_copy $leaf] } {
      set parent [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
      dict set parents [$parent getName] $parent
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if { ![eco_is_leaf_copy $inst] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && [llength [$output getITerms]] > 1 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  set regrouped 0
  set parent_copies 0
  dict for {parent_name parent} $parents {
    set input_net [[$parent findITerm A] getNet]
    set copies {}
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] && [eco_is_leaf_copy [$iterm getInst]] } {
        lappend copies $iterm
      }
    }
    if { [llength $copies] == 0 } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $copies {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name ${eco_prefix}_regroup_$parent_copies
    set copy [odb::dbInst_create $block [$parent getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr { $sum_x / [llength $copies] }] [expr { $sum_y / [llength $copies] }]
    $copy setPlacementStatus PLACED
    foreach iterm $copies {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr regrouped [llength $copies]
    incr parent_copies
    utl::info FLW 926 "$parent_name: [llength $copies] leaf copies moved to $name."
  }
  global_connect
  utl::info FLW 927 [format "Port registers: mean %.1f ps at the slow corner on the routed nets; %d leaf copies without registers removed, %d moved to %d copies of their parents." \
    $regroup_mean $removed $regrouped $parent_copies]
  report_eco_timing regroup
}

# Late branches lifted
# With ECO_CLOCK_LIFT set to a corner, or 1 for the slow one (one value a round; 0 leaves the tree), on the routed nets and
# before any other change, with the arrivals at that corner: where a port register later than the
# mean by more than ECO_VT_SKEW_PS hangs on a leaf buffer, and every register below that leaf's
# parent branch is a port register later than the mean by more than half of ECO_VT_SKEW_PS, the
# branch moves one stage up, to its parent's input net, and takes its whole subtree with it. In
# r11's seventh round the latest at the slow corner were the 38 key fill registers below
# clock_branch_1_154, all port registers, 42 to 48 ps after the mean, two stages below the trunk's
# longest branch. After the eighth, the latest at the fast corner were the 80 below round 7's
# eco7_regroup_0, 42 to 48 ps after the mean, where the wires from its leaf copies to their
# registers weigh more than at the slow corner.
set lift [eco_value ECO_CLOCK_LIFT 0]
if { $lift ne "0" } {
  # 1 names the slow corner.
  if { $lift eq "1" } {
    set lift slow
  }
  set lift_skew [eco_value ECO_VT_SKEW_PS]
  lassign [eco_port_clock_arrivals $lift] lift_arrivals lift_mean
  # The registers below a clock buffer, through buffers only; "" where a clock gate or another cell
  # stands below it.
  proc eco_registers_below { inst } {
    set found {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [string match BUF* $master] } {
        set below [eco_registers_below $load]
        if { $below eq "" } {
          return ""
        }
        lappend found {*}$below
      } elseif { [[$load getMaster] isSequential] && ![string match ICG* $master] } {
        lappend found $load
      } else {
        return ""
      }
    }
    return $found
  }
  set branches [dict create]
  dict for {inst arrival} $lift_arrivals {
    if { $arrival <= $lift_mean + $lift_skew } {
      continue
    }
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if { ![string match BUF* [[$leaf getMaster] getName]] } {
      continue
    }
    set branch [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    if { [dict exists $branches [$branch getName]] || ![string match BUF* [[$branch getMaster] getName]] } {
      continue
    }
    set parent_driver [[[$branch findITerm A] getNet] getFirstOutput]
    if { $parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]] } {
      continue
    }
    set below [eco_registers_below $branch]
    set all_late [expr { [llength $below] > 0 }]
    foreach register $below {
      if { ![dict exists $lift_arrivals $register]
           || [dict get $lift_arrivals $register] <= $lift_mean + $lift_skew / 2.0 } {
        set all_late 0
        break
      }
    }
    if { $all_late } {
      dict set branches [$branch getName] [list $branch [[[$parent_driver getInst] findITerm A] getNet] [llength $below]]
    }
  }
  dict for {name entry} $branches {
    lassign $entry branch net count
    set input [$branch findITerm A]
    $input disconnect
    $input connect $net
    utl::info FLW 958 "$name: moved one stage up to [$net getName] with its $count registers."
  }
  utl::info FLW 959 [format "Port registers: mean %.1f ps at the %s corner on the routed nets; %d branches lifted one stage." \
    $lift_mean $lift [dict size $branches]]
  report_eco_timing lift
}

# Tree balanced on the routed arrivals
# The tree builder balances the tree at placement, on the platform's wire estimate (clock_tree.tcl),
# and the routed tree reads differently: in r11c the subtrees below two of the six top branches
# came 40 ps after the others at the slow corner with their balancing buffers (clock_delay_4 and
# clock_delay_1) still in front, and two branches doubled back past their loads (clock_branch_2_26
# 31 um beyond its load clock_branch_1_130, reached through two more repeaters; clock_branch_1_110
# 44 um from three of its gates, which stand beside its own driver), so the 20 to 111 registers
# below each came 60 to 100 ps after the mean. With ECO_CLOCK_BALANCE set (one value a round; 0
# leaves the tree), on the routed nets and before any other change, flow/scripts/clock_balance.py
# chooses edits from the arrivals at both corners: a balancing buffer removed, a delay buffer put
# ahead of an early node, or a node moved to its parent's or grandparent's input net where that
# net's driver stands no farther from it. Each edit must narrow the spread, and may neither make
# any corner's latest arrival or skew larger nor take the port registers beyond their starting
# distance from their mean, nor take a register's setup slack under ECO_VT_SETUP_MARGIN or its hold
# slack under -ECO_CLOCK_BALANCE_HOLD_PS, each judged per register. The edited nets lose their extracted
# parasitics in this session, so swaps and hold repair belong to the next round, on the routed
# result.
set balance [eco_value ECO_CLOCK_BALANCE 0]
if { $balance } {
  source $::env(FLOW_SCRIPTS)/clock_balance.tcl
  set balance_dir $::env(RESULTS_DIR)/../$::env(ECO_VARIANT)/clock_balance
  clock_balance_write $balance_dir 1
  clock_balance_choose $balance_dir [eco_value ECO_VT_SETUP_MARGIN] [eco_value ECO_CLOCK_BALANCE_HOLD_PS] \
    [eco_value ECO_CLOCK_BALANCE_EDITS 60] [eco_value ECO_CLOCK_BALANCE_BAND_PS 40]
  clock_balance_apply $balance_dir ${eco_prefix}_balance \
    [[ord::get_db] findMaster [eco_value ECO_CLOCK_BALANCE_BUFFER BUFx4f_ASAP7_75t_L]]
  report_eco_timing "clock balance"
}

set_dont_use $::env(DONT_USE_CELLS)
# ECO_REPAIR 0 (one value a round) leaves out the resizer's repairs and the buffers halfway below,
# for a round of threshold-voltage swaps and load splits alone (see below). ECO_REPAIR hold leaves
# out the same and repairs hold alone, after the round's swaps: the repair of setup and slew would
# buffer nets that it judges by wire-load models (runs/r10_slice_eco_rounds.rst).
set eco_repair [eco_value ECO_REPAIR 1]
if { $eco_repair ni {0 1 hold} } {
  utl::error FLW 939 "ECO_REPAIR is '$eco_repair' for round $::eco_round; it takes 0, 1 or hold."
}
if { $eco_repair eq "1" } {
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
  # In a round that also swaps threshold voltages, hold is repaired after the swaps, since their
  # leaf copies for the port registers move clock arrivals: in r11's fifth round 88 registers moved
  # after hold repair and took the fast corner's hold from +10.0 to -31.8 ps.
  if { ![eco_value ECO_VT_SWAP 0] } {
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
    report_eco_timing hold
  }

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
}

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

# Repeaters in the die-edge margins
# Beside a slice the die-edge margin holds a column of rows and no block, so the router may take a
# net from the band to a slice's pin near that edge down the margin on M3, with no buffer on the
# way: key_req_ready[0] ran 214 um down the west margin to u_slice0's north-west pin and reached it
# with 474.7 ps of slew at the slow corner (flat timing of t19; 352.8 ps at worst with one repeater,
# trial t19e). With ECO_MARGIN_REPEATER_UM set (0 leaves the nets), a net with more routed wire
# than that in one margin gets repeaters in that margin's rows, at equal steps in y between its
# driver and those of its loads farther than that in y, which the repeaters then drive.
set margin_um [eco_value ECO_MARGIN_REPEATER_UM 0]
set margin_repeaters 0
if { $margin_um > 0 } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin [expr { round($::env(TOP_EDGE) * $dbu) }]
  set rows_middle [expr { ($::env(TOP_EDGE) - $::env(MACRO_ROWS_HALO_X)) / 2 }]
  set step_dbu [expr { $margin_um * $dbu }]
  set margin_iterator [odb::dbWirePathItr]
  set margin_path [odb::dbWirePath]
  set margin_shape [odb::dbWirePathShape]
  set margin_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set west 0
    set east 0
    $margin_iterator begin [$net getWire]
    while { [$margin_iterator getNextPath $margin_path] } {
      while { [$margin_iterator getNextShape $margin_shape] } {
        set shape [$margin_shape cget -shape]
        if { [$shape isVia] } {
          continue
        }
        set length [expr { max([$shape getDX], [$shape getDY]) }]
        if { [$shape xMax] <= [$die xMin] + $margin } {
          incr west $length
        } elseif { [$shape xMin] >= [$die xMax] - $margin } {
          incr east $length
        }
      }
    }
    if { $west > $step_dbu } {
      lappend margin_nets $net [expr { [$die xMin] / double($dbu) + $rows_middle }] $west
    } elseif { $east > $step_dbu } {
      lappend margin_nets $net [expr { [$die xMax] / double($dbu) - $rows_middle }] $east
    }
  }

  foreach {net x length} $margin_nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set driver_y [[$driver getBBox] yCenter]
    set loads {}
    set load_y 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set y [[$iterm getBBox] yCenter]
      if { abs($y - $driver_y) > $step_dbu } {
        lappend loads $iterm
        set load_y [expr { $load_y + $y }]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set load_y [expr { $load_y / [llength $loads] }]
    set count [expr { max(1, int(ceil(abs($load_y - $driver_y) / $step_dbu)) - 1) }]
    $net setDoNotTouch 0
    set load_pins [lmap iterm $loads { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set load_iterm [lindex $loads 0]
    # From the loads back to the driver, as for the output ports above
    for { set step $count } { $step >= 1 } { incr step -1 } {
      set y [expr { ($driver_y + ($load_y - $driver_y) * $step / ($count + 1.0)) / $dbu }]
      set name ${eco_prefix}_margin_repeater_${step}_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
      insert_buffer -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
        -buffer_cell $::env(ECO_PORT_BUFFER) -location [list $x $y] -buffer_name $name
      set inst [[[$load_iterm getNet] getFirstOutput] getInst]
      if { ![string match $name* [$inst getName]] } {
        utl::error FLW 937 "eco.tcl: repeater $name was not made."
      }
      set load_iterm [$inst findITerm A]
      set load_pins [list [sta::find_pin [$inst getName]/A]]
      incr margin_repeaters
    }
    utl::info FLW 938 [format "%s: %.1f um in a margin, %d loads %.1f um from its driver, %d repeaters at x %.2f um" \
      [$net getName] [expr { $length / double($dbu) }] [llength $loads] [expr { abs($load_y - $driver_y) / $dbu }] $count $x]
  }
  report_eco_timing margin_repeaters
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

# The sum of the slew slacks below 0 at every corner, by the pins over the limit.
proc eco_slew_misses {} {
  set misses [dict create]
  foreach ::eco_corner $::env(CORNERS) {
    sta::with_output_to_variable ::eco_slew_report {
      report_check_types -max_slew -violators -corner $::eco_corner -format end
    }
    foreach line [split $::eco_slew_report \n] {
      if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name slack] } {
        dict set misses $pin_name [expr { min($slack, [dict exists $misses $pin_name] ? [dict get $misses $pin_name] : 0) }]
      }
    }
  }
  return $misses
}

# Loads split from a buffer's net over the slew limit
# r10p's last slew misses (24 to 38 pins by corner, 0.350 ns the worst, at FF) were all loads of one
# net: a BUFx10 in u_desc_build drives the reset term of 109 descriptor registers, 63 fF, and the
# routed net's far pins saw 277 ps at SS. With ECO_SLEW_SPLIT set (loads a driver, one value a
# round; 0 leaves the nets), a net over the slew limit at a corner, driven by a buffer and with more
# loads than that, gets copies of its buffer that share its input, each with a band of the loads
# along the longer side of their box, placed at the band's middle; the buffer keeps the first band.
set split_loads [eco_value ECO_SLEW_SPLIT 0]
if { $split_loads > 0 } {
  set split_nets [dict create]
  foreach pin_name [dict keys [eco_slew_misses]] {
    set pin [sta::find_pin $pin_name]
    if { $pin ne "NULL" && $pin ne "" } {
      set net [sta::sta_to_db_net [$pin net]]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] } {
        dict set split_nets [$net getName] $net
      }
    }
  }
  set split_copies 0
  dict for {name net} $split_nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if { [llength $loads] <= $split_loads || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set loads [lsort -integer -index $axis $loads]
    set bands [expr { int(ceil([llength $loads] / double($split_loads))) }]
    set size [expr { int(ceil([llength $loads] / double($bands))) }]
    for { set band 1 } { $band < $bands } { incr band } {
      set members [lrange $loads [expr { $band * $size }] [expr { ($band + 1) * $size - 1 }]]
      set copy_name ${eco_prefix}_split_$split_copies
      set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
      set copy_net [odb::dbNet_create $block ${copy_name}_net]
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
      $copy setPlacementStatus PLACED
      incr split_copies
    }
    utl::info FLW 950 "[$net getName]: [llength $loads] loads split over [$buffer getName] and [expr { $bands - 1 }] copies."
  }
  global_connect
  report_eco_timing split
}

# Threshold-voltage swaps on the routed nets
# The flavours of an ASAP7 cell share its outline and pins (only the implant layers differ), so a
# swap keeps the cell's place and wires, and the parasitics that sign-off extracts from them: the
# timer judges each swap on the routed nets themselves, where new buffers are judged by wire-load
# models. With ECO_VT_SWAP set (one value a round; 0 leaves the cells), in this order:
#  1. Port registers later than the mean clock arrival at the slow corner by more than
#     ECO_VT_SKEW_PS, each arrival taken midway between early and late as sign-off takes it: on each
#     one's clock path, the buffer nearest the register that is not SLVT becomes SLVT, one stage a
#     pass, until none is late or none is left. Registers still late move to leaf copies one stage
#     up (as for ECO_PORT_SKEW_PS above). In r10p the latest were the header check's configuration
#     registers and the key fill registers under the north pins, 59 ps after the mean, on LVT leaves
#     and level-1 branches.
#  2. Setup misses at the slow corner: the clock leaf of a launching register or macro, where it
#     clocks it alone, and the three buffers above it become SLVT; a capturing register's leaf and
#     the buffer above it become RVT, so that its registers take the clock later; the data cells of
#     a failing path that are not SLVT become SLVT. After a clock buffer's swap every port register
#     must stay within ECO_VT_SKEW_PS of the mean. Each swap stays only if it lessens the total
#     negative setup slack and leaves the hold slack at the fast corner no lower than where the
#     round found it (or 0) or than before the swap.
#  3. Hold misses at the fast corner: the launching register or a data cell of a failing path becomes
#     RVT, the capturing leaf SLVT or the launching leaf RVT, each only if the total negative hold
#     slack improves, the worst hold slack and the total negative setup slack are no worse, and
#     after a clock buffer's swap every port register stays within ECO_VT_SKEW_PS of the mean.
#  4. Slew: the driver of a pin over the limit becomes SLVT, or else a buffer driving it takes the
#     next drive strength (the one change here that moves a cell and its wires), each only if the
#     misses lessen and neither total negative slack grows.
# Setup and hold count from margins, ECO_VT_SETUP_MARGIN and ECO_VT_HOLD_MARGIN (ps), for the nets
# that the round routes again and the sign-off's own extraction.
proc eco_flavour { master_name flavour } {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name _ASAP7_75t_$flavour name
  return $name
}
# Swaps an instance to a flavour; returns its old master, or "" where nothing changed.
proc eco_swap { inst flavour } {
  set old [$inst getMaster]
  set name [eco_flavour [$old getName] $flavour]
  if { $name eq [$old getName] } {
    return ""
  }
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    return ""
  }
  $inst swapMaster $master
  return $old
}
proc eco_slack { side corner } {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  return [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30 }]
}
# The sum over the endpoints below a margin of their slack less the margin (0 with none below it).
proc eco_tns { { side max } { corner slow } { margin "" } } {
  if { $margin eq "" } {
    set margin [expr { $side eq "max" ? $::vt_setup_margin : $::vt_hold_margin }]
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set total [expr { $total + [get_property $path slack] - $margin }]
  }
  return $total
}
# The clock arrival of a register's clock pin at the slow corner, midway between early and late.
proc eco_arrival { pin } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if { [dict exists $corners slow] } {
      return [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return ""
}
# The names of the instances on a path, from its start to its end.
proc eco_path_cells { path_end } {
  set cells {}
  foreach pin [get_property $path_end points] {
    set pin [get_property $pin pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if { [lsearch -exact $cells $name] < 0 } {
      lappend cells $name
    }
  }
  return $cells
}
# The cells of the failing paths, by name, read before any swap: a swap and the timing that it
# updates leave the timer's paths stale.
proc eco_failing_paths { side corner count } {
  set found {}
  set margin [expr { $side eq "max" ? $::vt_setup_margin : $::vt_hold_margin }]
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count $count -endpoint_path_count 1 -slack_max $margin] {
    lappend found [eco_path_cells $path_end]
  }
  return $found
}
set vt_swap [eco_value ECO_VT_SWAP 0]
set vt_swapped [dict create]

# The registers' lead over the slices
# The clock tree sets the top registers' lead over the slices' clock pins by a chain of delay
# buffers ahead of the register tree's root (clock_lead_register_*, flow/scripts/post_cts.tcl),
# aimed at the fast corner, where the slices' input hold and clock-to-output leave a window. The
# port budgets count from those registers, so at the slow corner the lead decides how the period
# is shared between the paths from the input ports into the slices and those from the slices to the
# output ports (t24b: -15.5 and +19.3 ps). An SLVT buffer in the chain takes about 2.4 ps less than
# an LVT one at the slow corner and 0.6 ps at the fast one (probe on t24b's sign-off database), and
# the swap keeps the wires. With ECO_LEAD_SWAP set (one value a round; 0 leaves the chain), the
# chain's buffers become SLVT one at a time, from its end at the register tree, while each swap
# raises the worst setup slack at the slow corner and leaves the worst hold slack at the fast corner
# no lower than where the step found it or ECO_VT_HOLD_MARGIN, whichever is lower. The step runs
# before the other swaps and again after them, since their setup swaps on the output paths leave
# room for more.
# The worst slack of any path group at a corner (find_timing_paths gives one path a group). eco_slack
# reads the first group only, which at the top is the group of its set_max_delay bounds (506.9 ps
# where core_clk's worst was -15.2 ps, t24b); the slice has no such group.
proc eco_worst { side corner } {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}
proc eco_lead_swap { label } {
  upvar #0 vt_swapped vt_swapped
  set block [ord::get_db_block]
  # The chain from its end at the register tree back to the source
  set end ""
  foreach inst [$block getInsts] {
    if { [string match clock_lead_register_* [$inst getName]] } {
      set loads {}
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend loads [[$load getInst] getName]
        }
      }
      if { [llength [lsearch -all -inline -glob $loads clock_lead_register_*]] == 0 } {
        set end $inst
      }
    }
  }
  set chain {}
  for { set inst $end } { $inst ne "" } {} {
    if { ![string match *_SL [[$inst getMaster] getName]] } {
      lappend chain $inst
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set inst [expr { $driver ne "NULL" && [string match clock_lead_register_* [[$driver getInst] getName]] ? [$driver getInst] : "" }]
  }
  set setup [eco_worst max slow]
  set hold [eco_worst min fast]
  set hold_floor [expr { min($hold, [eco_value ECO_VT_HOLD_MARGIN 0]) }]
  set swapped 0
  foreach inst $chain {
    set old [eco_swap $inst SL]
    if { $old eq "" } {
      continue
    }
    set new_setup [eco_worst max slow]
    set new_hold [eco_worst min fast]
    utl::info FLW 918 [format "%s to SLVT: worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner." \
      [$inst getName] $new_setup $new_hold]
    if { $new_setup > $setup && $new_hold >= $hold_floor } {
      dict set vt_swapped [$inst getName] [$old getName]
      set setup $new_setup
      set hold $new_hold
      incr swapped
    } else {
      $inst swapMaster $old
      break
    }
  }
  utl::info FLW 946 [format "Registers' lead, %s: %d chain buffers to SLVT; worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner." \
    $label $swapped $setup $hold]
}
set lead_swap [eco_value ECO_LEAD_SWAP 0]
if { $lead_swap } {
  eco_lead_swap "before the other swaps"
}
if { $vt_swap } {
  set vt_setup_margin [eco_value ECO_VT_SETUP_MARGIN 0]
  set vt_hold_margin [eco_value ECO_VT_HOLD_MARGIN 0]
  set skew_ps [eco_value ECO_VT_SKEW_PS]
  # No swap for setup may take the hold slack at the fast corner below where the round found it (or
  # 0), or below where it stood before the swap.
  set hold_floor [expr { min(0.0, [eco_slack min fast]) }]
  set port_registers [eco_port_registers]
  set clock_pins [dict create]
  dict for {name cell} $port_registers {
    set inst [sta::sta_to_db_inst $cell]
    # Clock gates are no sinks of the tree, and sign-off leaves them out.
    if { $inst ne "NULL" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]
         && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL" } {
      dict set clock_pins $name [list $inst [sta::find_pin $name/CLK]]
    }
  }
  proc eco_late_registers { clock_pins skew_ps } {
    # The arrivals are read from the timing graph as it stands, so it is brought up to date first.
    sta::worst_slack_cmd max
    set arrivals [dict create]
    dict for {name entry} $clock_pins {
      set arrival [eco_arrival [lindex $entry 1]]
      if { $arrival ne "" } {
        dict set arrivals $name $arrival
      }
    }
    set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
    set late {}
    set worst 0.0
    set ::eco_port_arrivals $arrivals
    dict for {name arrival} $arrivals {
      set worst [expr { max($worst, abs($arrival - $mean)) }]
      if { $arrival > $mean + $skew_ps } {
        lappend late $name
      }
    }
    return [list $mean $worst $late]
  }
  proc eco_farthest { mean count } {
    set ranked {}
    dict for {name arrival} $::eco_port_arrivals {
      lappend ranked [list [expr { abs($arrival - $mean) }] $name $arrival]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr { $count - 1 }]] {
      puts [format "  %-50s %.1f ps" [lindex $entry 1] [lindex $entry 2]]
    }
  }
  lassign [eco_late_registers $clock_pins $skew_ps] mean worst late
  utl::info FLW 951 [format "Port registers: mean %.1f ps at the slow corner, %.1f ps the farthest from it, %d later by over %s ps." \
    $mean $worst [llength $late] $skew_ps]
  for { set pass 1 } { $pass <= 10 && [llength $late] > 0 } { incr pass } {
    set swapped 0
    foreach name $late {
      set net [[[lindex [dict get $clock_pins $name] 0] findITerm CLK] getNet]
      while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
        set driver [[$net getFirstOutput] getInst]
        if { ![string match BUF* [[$driver getMaster] getName]] } {
          break
        }
        if { [dict exists $vt_swapped [$driver getName]] || [string match *_SL [[$driver getMaster] getName]] } {
          set net [[$driver findITerm A] getNet]
          continue
        }
        set old [eco_swap $driver SL]
        if { $old ne "" } {
          dict set vt_swapped [$driver getName] [$old getName]
          incr swapped
        }
        break
      }
    }
    lassign [eco_late_registers $clock_pins $skew_ps] mean worst late
    utl::info FLW 952 [format "Pass %d: %d clock buffers to SLVT; mean %.1f ps, farthest %.1f ps, %d later by over %s ps." \
      $pass $swapped $mean $worst [llength $late] $skew_ps]
    if { $swapped == 0 } {
      break
    }
  }
  eco_farthest $mean 10
  if { [llength $late] > 0 && [eco_value ECO_VT_LEAF_COPIES 1] } {
    set groups [dict create]
    foreach name $late {
      set clock_iterm [[lindex [dict get $clock_pins $name] 0] findITerm CLK]
      dict lappend groups [[[[$clock_iterm getNet] getFirstOutput] getInst] getName] $clock_iterm
    }
    lassign [eco_leaf_copies $groups] moved copies
    global_connect
    lassign [eco_late_registers $clock_pins $skew_ps] mean worst late
    utl::info FLW 953 [format "%d port registers moved to %d leaf copies one stage up; mean %.1f ps, farthest %.1f ps, %d later by over %s ps, the copies' nets by wire-load models." \
      $moved $copies $mean $worst [llength $late] $skew_ps]
    eco_farthest $mean 10
  }
  set skew_mean $mean
  report_eco_timing "port skew"

  # Setup
  set port_cells [dict create]
  dict for {name entry} $clock_pins {
    dict set port_cells [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set tns [eco_tns]
  set kept 0
  set tried [dict create]
  # After a clock buffer's swap, every port register must stay within ECO_VT_SKEW_PS of the mean.
  proc eco_ports_within {} {
    upvar #0 clock_pins clock_pins skew_ps skew_ps
    lassign [eco_late_registers $clock_pins $skew_ps] mean worst late
    return [expr { $worst <= $skew_ps }]
  }
  proc eco_try { inst flavour { leaf 0 } } {
    upvar #0 tns tns hold_floor hold_floor kept kept tried tried vt_swapped vt_swapped
    if { [dict exists $tried [$inst getName]] || [dict exists $vt_swapped [$inst getName]] } {
      return
    }
    dict set tried [$inst getName] 1
    set hold [eco_slack min fast]
    set old [eco_swap $inst $flavour]
    if { $old eq "" } {
      return
    }
    set new_tns [eco_tns]
    if { $new_tns > $tns && [eco_slack min fast] >= min($hold_floor, $hold) && (!$leaf || [eco_ports_within]) } {
      set tns $new_tns
      dict set vt_swapped [$inst getName] [$old getName]
      incr kept
    } else {
      $inst swapMaster $old
    }
  }
  # The buffers of a register's or a macro's clock path, from its leaf up, at most levels of them.
  proc eco_clock_buffers { inst levels } {
    set found {}
    foreach clock_pin {CLK clk} {
      set iterm [$inst findITerm $clock_pin]
      if { $iterm ne "NULL" } {
        set net [$iterm getNet]
        while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" && [llength $found] < $levels } {
          set driver [[$net getFirstOutput] getInst]
          if { ![string match BUF* [[$driver getMaster] getName]] } {
            break
          }
          lappend found $driver
          set net [[$driver findITerm A] getNet]
        }
      }
    }
    return $found
  }
  utl::info FLW 954 [format "Setup before the swaps: total negative slack %.1f ps at the slow corner." $tns]
  for { set pass 1 } { $pass <= 4 && $tns < 0 } { incr pass } {
    set before $kept
    foreach names [eco_failing_paths max slow 200] {
      set cells [lmap name $names { $block findInst $name }]
      set start [lindex $cells 0]
      set end [lindex $cells end]
      # The launching clock path earlier: its leaf, where the leaf clocks the start alone, and
      # the three buffers above it
      set launch [eco_clock_buffers $start 4]
      if { [llength $launch] > 0 } {
        set sinks [lsearch -all -inline [lmap load [[[[lindex $launch 0] findITerm Y] getNet] getITerms] { $load isInputSignal }] 1]
        if { [llength $sinks] == 1 } {
          eco_try [lindex $launch 0] SL 1
        }
        foreach buffer [lrange $launch 1 end] {
          eco_try $buffer SL 1
        }
      }
      # The capturing clock path later: its leaf and the buffer above it
      foreach buffer [eco_clock_buffers $end 2] {
        eco_try $buffer R 1
      }
      # The data cells
      foreach inst [lrange $cells 1 end-1] {
        if { ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
          eco_try $inst SL
        }
      }
    }
    utl::info FLW 955 [format "Setup pass %d: %d swaps kept; total negative slack %.1f ps, worst %.1f ps." \
      $pass [expr { $kept - $before }] $tns [eco_slack max slow]]
    if { $kept == $before } {
      break
    }
  }

  # Hold
  set hold_kept 0
  proc eco_try_hold { inst flavour { leaf 0 } } {
    upvar #0 tns tns hold_kept hold_kept vt_swapped vt_swapped
    if { [dict exists $vt_swapped [$inst getName]] } {
      return
    }
    set hold [eco_slack min fast]
    set hold_tns [eco_tns min fast]
    set old [eco_swap $inst $flavour]
    if { $old eq "" } {
      return
    }
    if { [eco_tns min fast] > $hold_tns && [eco_slack min fast] >= $hold && [eco_tns] >= $tns
         && (!$leaf || [eco_ports_within]) } {
      dict set vt_swapped [$inst getName] [$old getName]
      incr hold_kept
    } else {
      $inst swapMaster $old
    }
  }
  foreach names [eco_failing_paths min fast 100] {
    set cells [lmap name $names { $block findInst $name }]
    # The data cells and the launching register slower
    foreach inst [lrange $cells 0 end-1] {
      if { ![[$inst getMaster] isBlock] } {
        eco_try_hold $inst R
      }
    }
    # The capturing leaf earlier, the launching leaf later
    foreach { inst flavour } [list [lindex $cells end] SL [lindex $cells 0] R] {
      foreach leaf [eco_clock_buffers $inst 1] {
        eco_try_hold $leaf $flavour 1
      }
    }
  }
  # Slew: the driver of a pin over the limit becomes SLVT, if the slew misses lessen and neither
  # total negative slack grows.
  proc eco_pin_driver { pin_name } {
    set pin [sta::find_pin $pin_name]
    if { $pin eq "NULL" || $pin eq "" } {
      return "NULL"
    }
    set net [sta::sta_to_db_net [$pin net]]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      return "NULL"
    }
    return [[$net getFirstOutput] getInst]
  }
  set slew_kept 0
  set misses [eco_slew_misses]
  foreach pin_name [dict keys $misses] {
    set driver [eco_pin_driver $pin_name]
    if { $driver eq "NULL" } {
      continue
    }
    if { [dict exists $vt_swapped [$driver getName]] || [[$driver getMaster] isBlock] } {
      continue
    }
    set before [tcl::mathop::+ 0 {*}[dict values $misses]]
    set setup_tns [eco_tns]
    set hold_tns [eco_tns min fast]
    set old [eco_swap $driver SL]
    if { $old eq "" } {
      continue
    }
    set after [eco_slew_misses]
    if { [tcl::mathop::+ 0 {*}[dict values $after]] > $before && [eco_tns] >= $setup_tns && [eco_tns min fast] >= $hold_tns } {
      dict set vt_swapped [$driver getName] [$old getName]
      set misses $after
      incr slew_kept
    } else {
      $driver swapMaster $old
    }
  }
  # A buffer still driving a pin over the limit takes the next drive strength of its flavour, under
  # the same test; the legalization below places it, and its nets are routed again.
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set resized_slew 0
  foreach pin_name [dict keys $misses] {
    set driver [eco_pin_driver $pin_name]
    if { $driver eq "NULL" } {
      continue
    }
    set old [$driver getMaster]
    if { ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [$old getName] -> size flavour] } {
      continue
    }
    set index [lsearch -exact $sizes $size]
    if { $index < 0 || $index == [llength $sizes] - 1 } {
      continue
    }
    set master [[ord::get_db] findMaster [lindex $sizes [expr { $index + 1 }]]_ASAP7_75t_$flavour]
    if { $master eq "NULL" } {
      continue
    }
    set before [tcl::mathop::+ 0 {*}[dict values $misses]]
    set setup_tns [eco_tns]
    set hold_tns [eco_tns min fast]
    $driver swapMaster $master
    set after [eco_slew_misses]
    if { [tcl::mathop::+ 0 {*}[dict values $after]] > $before && [eco_tns] >= $setup_tns && [eco_tns min fast] >= $hold_tns } {
      dict unset vt_swapped [$driver getName]
      set misses $after
      incr resized_slew
    } else {
      $driver swapMaster $old
    }
  }
  utl::info FLW 957 "[dict size $misses] pins over the slew limit after $slew_kept drivers to SLVT and $resized_slew buffers one size up."
  utl::info FLW 956 "[dict size $vt_swapped] threshold-voltage swaps kept ($kept for setup, $hold_kept for hold, $slew_kept for slew)."
  dict for {name old} $vt_swapped {
    puts "ECO swap $name $old -> [[[$block findInst $name] getMaster] getName]"
  }
  report_eco_timing "threshold-voltage swaps"
  report_checks -path_delay max -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1

  if { $eco_repair ne "0" } {
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
    report_eco_timing hold
  }
}
if { $lead_swap && $vt_swap } {
  eco_lead_swap "after the other swaps"
}

if { [env_var_equals ECO_STOP repair] } {
  exit
}

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name] && ([lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
       || [dict exists $vt_swapped $name]) && [$inst getPlacementStatus] eq "PLACED" } {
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
    if { $old eq {} || ([lindex $old 0] ne [[$inst getMaster] getName] && ![dict exists $vt_swapped [$inst getName]])
         || [lindex $old 1] ne [$inst getLocation] } {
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
