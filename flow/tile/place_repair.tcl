# =============================================================================
# place_repair.tcl
# Setup repair on the detailed placement
# =============================================================================

# Thresholds stay as synthesis chose them, which holds the SLVT share
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup -skip_vt_swap
detailed_placement
estimate_parasitics -placement
