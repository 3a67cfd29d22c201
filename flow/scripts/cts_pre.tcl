# Before the clock tree (ORFS PRE_CTS_TCL)

source $::env(FLOW_SCRIPTS)/mfg_rules.tcl

# Clock wire estimate
# The tree's upper nets run on the trunk layers, whose resistance is well under the
# platform's estimate for clock wire.
set_wire_rc -clock -layer [lindex [split $::env(MFG_CLOCK_LAYERS) -] 0]
