# Before the clock tree (ORFS PRE_CTS_TCL)

source $::env(FLOW_SCRIPTS)/mfg_rules.tcl

# Clock wire estimate
# The top's tree runs on the trunk layers, whose resistance is well under the platform's estimate
# for clock wire. The slice's own tree keeps the platform's estimate (51 ohm/um): global routing of
# r9 read its trunk's long wires at about three times the M5 figure.
if { ![info exists ::env(CLOCK_TREE_PORT)] } {
  set_wire_rc -clock -layer [lindex [split $::env(MFG_CLOCK_LAYERS) -] 0]
}

# SRAMs on the register tree
# The tree builder puts SRAMs on a macro tree with the slices and balances them to the
# slices' insertion delay: the top's round-key SRAMs were clocked at 1,085 ps against 510 ps for
# the slices' registers (run t5). Their clock pins leave the clock net here and join the leaf net
# of the nearest register after the tree (post_cts.tcl).
set ::detached_clock_pins {}
if { [info exists ::env(SRAM_REGISTER_TREE)] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $::env(SRAM_REGISTER_TREE) } {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend ::detached_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  utl::info FLW 980 "[llength $::detached_clock_pins] SRAM clock pins taken off the clock net for the tree."
}

# Own clock tree
# Where CLOCK_TREE_PORT names the clock, clock_tree.tcl builds the whole tree here, and the flow's
# call to the tree builder that follows only reports.
if { [info exists ::env(CLOCK_TREE_PORT)] } {
  source $::env(FLOW_SCRIPTS)/clock_tree.tcl
  source $::env(FLOW_SCRIPTS)/clock_scan_order.tcl
  rename clock_tree_synthesis ""
  proc clock_tree_synthesis { args } {
    utl::info FLW 968 "The clock tree is built by clock_tree.tcl; the tree builder does not run."
  }
}
