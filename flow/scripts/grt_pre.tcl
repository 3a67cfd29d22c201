# Before global routing of the slice (ORFS PRE_GLOBAL_ROUTE_TCL)

source $::env(FLOW_SCRIPTS)/mfg_rules.tcl

# Repair at global route
# Each repair here reroutes incrementally, which made this stage's repair run for over an hour in r8
# (76 minutes of hold repair for 177 buffers) and in r9's first attempt (setup still at -87 ps
# after 15 minutes of work on the whole of TNS). Here it works on the worst 5% of the setup
# endpoints and on hold with a 5 ps margin; the tree stage has repaired hold with 10 ps, and the
# ECO on the routed database takes what is left.
set ::env(TNS_END_PERCENT) 5
set ::env(HOLD_SLACK_MARGIN) 5
