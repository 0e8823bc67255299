# =============================================================================
# scan_swap.tcl
# Scan flip-flops of the top level, after the floorplan
# =============================================================================

source $::env(PSD_FLOW_DIR)/../tile/scan_swap.tcl

# The swap makes new instances, and the exceptions that named the old ones are
# gone with them: the constraints are read again.
read_sdc $::env(TOP_SDC)
