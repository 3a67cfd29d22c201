# After the clock tree (ORFS POST_CTS_TCL)

# SRAMs on the register tree
# Each SRAM that cts_pre.tcl took off the clock net joins the leaf net of the nearest register
# that no clock gate drives.
if { [info exists ::detached_clock_pins] } {
  set block [ord::get_db_block]
  foreach entry $::detached_clock_pins {
    lassign $entry sram_pin root_name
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
      if { $driver eq "NULL" || [string match ICG* [[$driver getInst] getMaster] getName]] } {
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

# Port budgets
# They count from the built tree's mean arrival, so the constraints are read again
# before timing repair (ORFS has unset SDC_FILE by now).
set ::clock_tree_built 1
source $::env(PSP_SDC_FILE)
estimate_parasitics -placement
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
