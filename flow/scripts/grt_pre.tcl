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

# Guides of an earlier global route
# The tree stage routes globally for its balance (clock_tree.tcl, CLOCK_TREE_GRT_BALANCE) and the
# database keeps its guides. This stage's route replaces them on every net that it routes, but not
# on a net left with one pin by the later repairs, and the detailed router stopped on such a net's
# driver (DRT-0222, ten buffers of placement's repair whose loads were gone). Every guide goes first.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 892 "$cleared nets' guides from an earlier global route cleared."

# The tree balanced again on this stage's own route, after its repairs (flow/scripts/grt_post.tcl)
if { [info exists ::env(CLOCK_TREE_GRT_BALANCE_POST)] && $::env(CLOCK_TREE_GRT_BALANCE_POST) > 0 } {
  set ::env(POST_GLOBAL_ROUTE_TCL) $::env(FLOW_SCRIPTS)/grt_post.tcl
}
