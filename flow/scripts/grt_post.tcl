# After global routing of the slice (ORFS POST_GLOBAL_ROUTE_TCL, set by grt_pre.tcl)

# The tree balanced on this stage's route
# The tree stage balances the tree on a global route of its own (clock_tree.tcl), but this stage
# routes the design again after the tree's timing repair, with some 10,000 more cells, and its
# congestion detours other trunk wires: on r12's tree, balanced to 320 to 382 ps at the slow corner
# there, clock_repeater_0_net took 111 um of M5 and M6 for 36 um between its pins once routed, and
# the routed tree spread from 288 to 451 ps. The detailed router follows this stage's guides, so
# the tree is balanced again here, on the repaired design's route, in CLOCK_TREE_GRT_BALANCE_POST
# passes of the same balance (flow/scripts/clock_balance.tcl). The ECO's rounds repair the setup
# and hold that its edits spend.
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
set ::clock_tree_built 1
source $::env(PSP_SDC_FILE)
set_propagated_clock [all_clocks]
clock_balance_passes $::env(RESULTS_DIR)/clock_grt_balance_post $::env(CLOCK_TREE_GRT_BALANCE_POST) \
  $::env(CLOCK_TREE_GRT_EDITS) $::env(CLOCK_TREE_GRT_BAND_PS) [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] \
  clock_delay_r
