# After the clock tree: port budgets count from the built tree's mean arrival, so the
# constraints are read again before timing repair (ORFS has unset SDC_FILE by now).
# OpenSTA crashes (signal 11) when the clock is created again under port delays that name the old
# one, so the port delays go first.
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
source $::env(PSP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
