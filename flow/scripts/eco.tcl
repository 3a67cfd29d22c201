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

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_eco_timing design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_utilization 70
report_eco_timing setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization 70
report_eco_timing hold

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
set eco_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_VARIANT)]
file mkdir $eco_dir
write_db $eco_dir/6_0_eco_unrouted.odb
