# Before the clock tree (ORFS PRE_CTS_TCL)

source $::env(FLOW_SCRIPTS)/mfg_rules.tcl

# Clock wire estimate
# The top's tree runs on the trunk layers, whose resistance is well under the platform's estimate
# for clock wire: at the platform's 51 ohm/um the spine's wire across a slice (230 um on M7, at
# 12.5 ohm/um) would read four times too slow. The slice's own tree keeps the platform's estimate:
# global routing of r9 read its trunk's long wires at about three times the M5 figure.
if { ![info exists ::env(CLOCK_TREE_PORT)] || [info exists ::env(CLOCK_SPINE_MASTER)] } {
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

# Hardened blocks' clock pins on a spine of their own
# Where CLOCK_SPINE_MASTER names a block (the top's slices), its clock pins leave the clock net
# before the own tree is built, and post_cts.tcl drives them from the clock pin's buffer by a
# spine of large buffers, so that the slices' pins are reached by the fewest stages.
if { [info exists ::env(CLOCK_SPINE_MASTER)] } {
  set ::spine_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $::env(CLOCK_SPINE_MASTER) } {
      set iterm [$inst findITerm $::env(CLOCK_TREE_PORT)]
      lappend ::spine_pins $iterm
      $iterm disconnect
    }
  }
  utl::info FLW 979 "[llength $::spine_pins] block clock pins taken off the clock net for the spine."
}

# Own clock tree
# Where CLOCK_TREE_PORT names the clock, clock_tree.tcl builds the whole tree here, and the flow's
# call to the tree builder that follows only reports. Where CLOCK_TREE_OTHER_NETS names the nets
# of other clocks (the top's APB clock), the tree builder builds those alone, and the scan chains
# are put in leaf order once every clock has its tree.
if { [info exists ::env(CLOCK_TREE_PORT)] } {
  source $::env(FLOW_SCRIPTS)/clock_tree.tcl
  if { [info exists ::env(CLOCK_TREE_OTHER_NETS)] } {
    rename clock_tree_synthesis ::psp_tree_builder
    # The nets behind the other clocks' gates are listed too: the tree builder builds a tree below a
    # gate only for a listed net, and left each APB gate driving its 31 registers alone (t17a).
    proc clock_tree_synthesis { args } {
      set nets {}
      foreach name $::env(CLOCK_TREE_OTHER_NETS) {
        lappend nets $name
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
          set inst [$iterm getInst]
          if { [$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] } {
            lappend nets [[[$inst findITerm GCLK] getNet] getName]
          }
        }
      }
      utl::info FLW 968 "The tree of $::env(CLOCK_TREE_PORT) is built by clock_tree.tcl; the tree builder\
        builds [llength $nets] nets of $::env(CLOCK_TREE_OTHER_NETS) and its gates."
      ::psp_tree_builder {*}$args -clk_nets $nets
      source $::env(FLOW_SCRIPTS)/clock_scan_order.tcl
    }
  } else {
    source $::env(FLOW_SCRIPTS)/clock_scan_order.tcl
    rename clock_tree_synthesis ""
    proc clock_tree_synthesis { args } {
      utl::info FLW 968 "The clock tree is built by clock_tree.tcl; the tree builder does not run."
    }
  }
}
