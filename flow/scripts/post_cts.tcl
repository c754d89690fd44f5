# ----------------------------------------------------------------
# post_cts.tcl    Port budgets on the built tree, then repair
# ----------------------------------------------------------------

# The budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
