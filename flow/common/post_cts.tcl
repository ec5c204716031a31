# ----------------------------------------------------------------------
# post_cts.tcl          Port budgets against the built clock tree
# ----------------------------------------------------------------------

# The port delays count from the mean arrival of the tree, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
