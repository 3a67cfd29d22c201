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
