# =============================================================================
# post_cts.tcl
# Constraints against the built tree, then timing repair
# =============================================================================

# Port delays now count from the mean arrival of the tree
set ::clock_tree_built 1
source $::env(TILE_SDC)

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
