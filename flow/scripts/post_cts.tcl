# After the clock tree (ORFS POST_CTS_TCL)

# SRAMs on the register tree
# Each SRAM that cts_pre.tcl took off the clock net joins the leaf net of the nearest register
# of its own clock that no clock gate drives.
proc clock_source { net } {
  for { set step 0 } { $step < 64 && $net ne "NULL" } { incr step } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    # A buffer's or inverter's one input, or a clock gate's clock pin
    set inputs {}
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        if { [[$input getMTerm] getSigType] eq "CLOCK" } {
          set inputs [list $input]
          break
        }
        lappend inputs $input
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

if { [info exists ::detached_clock_pins] } {
  set block [ord::get_db_block]
  set sources {}
  foreach entry $::detached_clock_pins {
    lassign $entry sram_pin root_name
    set source [clock_source [$block findNet $root_name]]
    lassign [$sram_pin getAvgXY] found sram_x sram_y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      if { $net eq "NULL" || [$net getName] eq $root_name } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      if { ![dict exists $sources $net] } {
        dict set sources $net [clock_source $net]
      }
      if { [dict get $sources $net] ne $source } {
        continue
      }
      lassign [$clock_pin getAvgXY] found x y
      set distance [expr { abs($x - $sram_x) + abs($y - $sram_y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 981 "No register leaf net for [[$sram_pin getInst] getName]."
    }
    $sram_pin connect $best
    utl::info FLW 982 [format "%s clock on leaf net %s, %.1f um from its nearest register." \
      [[$sram_pin getInst] getName] [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
  }
}

# Spine to the blocks' clock pins
# The pins that cts_pre.tcl took off the clock net hang on a spine from the clock pin's buffer, which
# already drives the register tree's root in the middle: a root buffer at the pins' middle drives
# each pin within CLOCK_SPINE_REACH_UM, and each farther pin through a driver beside that root and
# a repeater beside the pin, so that the long wire across a block has one load at each end. The
# stock tree reached the slices' pins through five to nine stages that crossed the band three times
# (t16). Hung on the clock pin buffer's net beside the register root, the pins and drivers slowed
# that 156 um net's edge from 90 to 400 ps at placement (trial t17a).
if { [info exists ::spine_pins] && [llength $::spine_pins] > 0 } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set spine_master [$db findMaster $::env(CLOCK_SPINE_BUFFER)]
  set source_net [[[$block findInst clock_pin_buffer] findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $::spine_pins {
    lassign [clock_pin_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr { $sum_x / [llength $::spine_pins] }]
  set middle_y [expr { $sum_y / [llength $::spine_pins] }]
  set spine_root [clock_driver $spine_master clock_spine_root $middle_x $middle_y]
  [$spine_root findITerm A] connect $source_net
  set root_net [[$spine_root findITerm Y] getNet]
  set reach [expr { round($::env(CLOCK_SPINE_REACH_UM) * $dbu) }]
  set row [expr { round(2.16 * $dbu) }]
  set far 0
  foreach iterm $::spine_pins {
    lassign [clock_pin_xy $iterm] x y
    if { abs($x - $middle_x) + abs($y - $middle_y) <= $reach } {
      $iterm connect $root_net
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]
    set driver [clock_driver $spine_master clock_spine_driver_$name $middle_x $middle_y]
    [$driver findITerm A] connect $root_net
    # One row from the pin towards the middle, in the channel beside the block: placed on the pin,
    # the repeater overlapped the block, and legalization took it 153 um along the channel (t17a).
    set repeater [clock_driver $spine_master clock_spine_repeater_$name $x \
      [expr { $y + ($middle_y > $y ? $row : -$row) }]]
    [$repeater findITerm A] connect [[$driver findITerm Y] getNet]
    $iterm connect [[$repeater findITerm Y] getNet]
    incr far
  }
  detailed_placement
  utl::info FLW 978 [format "Spine: %d block clock pins, %d of them beyond %.0f um with a driver and a repeater." \
    [llength $::spine_pins] $far $::env(CLOCK_SPINE_REACH_UM)]
}

# Port budgets
# They count from the built tree's mean arrival, so the constraints are read again
# before timing repair (ORFS has unset SDC_FILE by now).
set ::clock_tree_built 1
source $::env(PSP_SDC_FILE)
estimate_parasitics -placement

# Slices' clock pins
# Each slice's packet ports are timed against the mean arrival of the top's registers, so the
# four slices' clock pins must meet each other: the tree left them 213 to 325 ps at the fast
# corner (run t6), wider than the window between their input hold and clock-to-output. Buffers
# go in front of the earlier pins until each is within 10 ps of the latest at the fast corner.
# Balanced at the slow corner instead, the spine's pins came out no earlier there (265 against 266 ps)
# and hold repair took 542 buffers against 317 (t17b).
if { [info exists ::env(CLOCK_BALANCE_MASTER)] } {
  set block [ord::get_db_block]
  set balance_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(CLOCK_BALANCE_MASTER)"] -filter "name == core_clk"]
  set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  set inserted 0
  for { set round 0 } { $round < 40 } { incr round } {
    set arrivals {}
    foreach pin $balance_pins {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_min_rise]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    dict for {name arrival} $arrivals {
      if { $latest - $arrival <= 10 } {
        continue
      }
      set instance [file dirname $name]
      set iterm [[$block findInst $instance] findITerm [file tail $name]]
      set net [$iterm getNet]
      set driver [[$net getFirstOutput] getInst]
      set buffer [odb::dbInst_create $block $buffer_master "clock_balance_${round}_$instance"]
      set buffered [odb::dbNet_create $block "clock_balance_${round}_${instance}_net"]
      $buffered setSigType CLOCK
      $iterm disconnect
      $iterm connect $buffered
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      lassign [$driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    if { $added == 0 } {
      break
    }
    incr inserted $added
    global_connect
    estimate_parasitics -placement
  }
  set spread {}
  foreach pin $balance_pins {
    lappend spread [format "%s %.0f/%.0f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  utl::info FLW 985 [format "%d buffers in front of the slices' clock pins; latest %.0f ps, the rest within 10 ps (fast); slow/fast: %s." \
    $inserted $latest [join $spread ", "]]
}

# Register tree against the slices
# The tree builder delays the top's registers by a chain of buffers at the root of their tree
# so that they meet the slices' registers. It aimed late: at the fast corner the top's registers
# came 397 ps after the slices' clock pins (run t6), where the slices' packet outputs change
# 345 to 390 ps after their pin and their packet inputs need 260 to 320 ps of hold, so every
# packet port missed hold. Buffers leave the chain, from its end, until the registers' mean
# arrival is at most CLOCK_REGISTER_LEAD_PS after the slices' clock pins at the fast corner.
if { [info exists ::env(CLOCK_REGISTER_LEAD_VIEW)] } {
  # The window from the slice's fast timing view: the latest hold time of an input and the
  # earliest clock-to-output of an output, each at the table's first entry; the lead aims at
  # its middle.
  set view [open $::env(CLOCK_REGISTER_LEAD_VIEW)]
  set pin ""
  set arc ""
  set latest_hold ""
  set earliest_output ""
  while { [gets $view line] >= 0 } {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line match name] } {
      set pin $name
    } elseif { [regexp {timing_type : (\w+);} $line match type] } {
      set arc $type
    } elseif { [regexp {values\("([-0-9.]+)} $line match value] && $pin ne "core_clk" } {
      if { $arc eq "hold_rising" && ($latest_hold eq "" || $value > $latest_hold) } {
        set latest_hold $value
      } elseif { $arc eq "rising_edge" && ($earliest_output eq "" || $value < $earliest_output) } {
        set earliest_output $value
      }
      set arc ""
    }
  }
  close $view
  if { $latest_hold eq "" || $earliest_output eq "" } {
    utl::error FLW 986 "No input hold or clock-to-output arc in $::env(CLOCK_REGISTER_LEAD_VIEW)."
  }
  set ::env(CLOCK_REGISTER_LEAD_PS) [expr { ($latest_hold + $earliest_output) / 2 }]
  utl::info FLW 987 [format "Slices' latest input hold %.0f ps, earliest clock-to-output %.0f ps (fast view): lead %.0f ps." \
    $latest_hold $earliest_output $::env(CLOCK_REGISTER_LEAD_PS)]
}
if { [info exists ::env(CLOCK_REGISTER_LEAD_PS)] && [info exists ::spine_pins] } {
  # With the own tree and the spine, the registers' lead is set by a chain of delay buffers in
  # front of the register tree's root where it is short, or in front of the spine where it is long,
  # until it is within 10 ps of CLOCK_REGISTER_LEAD_PS at the fast corner. Each round adds as many
  # buffers as the gap needs at the delay per buffer that the round before measured.
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_LEAD_BUFFER)]
  set source_net [[[$block findInst clock_pin_buffer] findITerm Y] getNet]
  set added [dict create register 0 spine 0]
  set step 10.0
  set previous ""
  set count 0
  for { set round 0 } { $round < 20 } { incr round } {
    estimate_parasitics -placement
    set pin_sum 0.0
    foreach iterm $::spine_pins {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set pin_sum [expr { $pin_sum + [get_property $pin arrival_min_rise] }]
    }
    set lead [expr { [mean_clock_arrival core_clk fast] - $pin_sum / [llength $::spine_pins] }]
    if { $previous ne "" && $count > 0 && abs($lead - $previous) > 1.0 } {
      set step [expr { abs($lead - $previous) / $count }]
    }
    set gap [expr { $::env(CLOCK_REGISTER_LEAD_PS) - $lead }]
    if { abs($gap) <= 10 } {
      break
    }
    set target [expr { $gap > 0 ? "register" : "spine" }]
    set count [expr { max(1, int(abs($gap) / $step)) }]
    set previous $lead
    # The loads of that side of the clock pin buffer's net move behind the new chain: the spine's
    # drivers, delay buffers and block pins, or the register tree's root and its delay buffers.
    set moved {}
    foreach load [$source_net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set spine_side [expr { [[$inst getMaster] getName] eq $::env(CLOCK_SPINE_MASTER)
                             || [regexp {^clock_(spine|balance|lead_spine)_} [$inst getName]] }]
      if { $spine_side == ($target eq "spine") } {
        lappend moved $load
      }
    }
    if { [llength $moved] == 0 } {
      utl::error FLW 977 "No $target side on the clock pin buffer's net."
    }
    lassign [clock_pin_xy [lindex $moved 0]] x y
    set chain_net $source_net
    for { set index 0 } { $index < $count } { incr index } {
      set buffer [clock_driver $delay_master clock_lead_${target}_${round}_$index $x $y]
      [$buffer findITerm A] connect $chain_net
      set chain_net [[$buffer findITerm Y] getNet]
    }
    foreach load $moved {
      clock_move $load $chain_net
    }
    dict incr added $target $count
  }
  if { abs($gap) > 10 } {
    utl::warn FLW 975 [format "The registers' lead is %.0f ps after 20 rounds, against %.0f ps." $lead $::env(CLOCK_REGISTER_LEAD_PS)]
  }
  detailed_placement
  utl::info FLW 976 [format "%d delay buffers before the register tree, %d before the spine; registers %.0f ps after the slices' pins (fast)." \
    [dict get $added register] [dict get $added spine] $lead]
  source $::env(PSP_SDC_FILE)
  estimate_parasitics -placement
} elseif { [info exists ::env(CLOCK_REGISTER_LEAD_PS)] } {
  set block [ord::get_db_block]
  set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == psp_slice"] -filter "name == core_clk"]
  set root [lindex [get_cells clkbuf_regs_0_*] 0]
  if { [llength $slice_pins] == 0 || $root eq "" } {
    utl::error FLW 983 "No slice clock pins or no register tree root to balance."
  }
  set root_input [[[ord::get_db_block] findInst [get_full_name $root]] findITerm A]
  for { set removed 0 } { $removed < 100 } { incr removed } {
    set pin_sum 0.0
    foreach pin $slice_pins {
      set pin_sum [expr { $pin_sum + [get_property $pin arrival_min_rise] }]
    }
    set lead [expr { [mean_clock_arrival core_clk fast] - $pin_sum / [llength $slice_pins] }]
    set driver [[$root_input getNet] getFirstOutput]
    set chain_buffer [expr { $driver eq "NULL" ? "NULL" : [$driver getInst] }]
    if { $lead <= $::env(CLOCK_REGISTER_LEAD_PS) || $chain_buffer eq "NULL" \
         || ![string match delaybuf_* [$chain_buffer getName]] } {
      break
    }
    set output [$root_input getNet]
    set input [[$chain_buffer findITerm A] getNet]
    foreach load [$output getITerms] {
      if { [$load isInputSignal] } {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $chain_buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }
  utl::info FLW 984 [format "%d delay buffers taken off the register tree; registers %.0f ps after the slices' pins (fast)." \
    $removed $lead]
  source $::env(PSP_SDC_FILE)
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup

# Hold repair stops at its buffer limit (RSZ-0060) where thousands of the top's packet ports
# miss hold (run t4). What it leaves is reported, not hidden: sign-off times every port.
if { [catch { repair_timing_helper -hold } message] } {
  utl::warn FLW 913 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
