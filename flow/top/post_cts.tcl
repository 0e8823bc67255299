# =============================================================================
# post_cts.tcl
# Constraints against the built tree, then timing repair
# =============================================================================

# Port delays now count from the mean arrival of the tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PSD_FLOW_DIR)/flow_constraints.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
