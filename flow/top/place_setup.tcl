# =============================================================================
# place_setup.tcl
# Settings of the top level before global placement
# =============================================================================

# Settings in the layout tool's own commands
if {[info exists ::env(PSD_TOOL_PLACE_TCL)]} {
    source $::env(PSD_TOOL_PLACE_TCL)
}

# Soft blockages over the busiest channel spans
source $::env(PSD_FLOW_DIR)/place_blockages.tcl
