# ----------------------------------------------------------------------
# post_cts.tcl    Constraints against the built tree, then repair
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the clock at the block's
# registers, which exists only now: read the SDC again with the tree
# marked built, then repair setup and hold against it.
set ::clock_tree_built 1
log_cmd source $::env(MHE_SDC)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
