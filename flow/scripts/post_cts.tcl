# After the clock tree (ORFS POST_CTS_TCL)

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
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
