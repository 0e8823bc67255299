# =============================================================================
# post_cts.tcl
# Constraints against the built tree, then timing repair
# =============================================================================

# Port delays now count from the mean arrival of the tree
set ::clock_tree_built 1
source $::env(TOP_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
