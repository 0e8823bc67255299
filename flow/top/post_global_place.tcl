# =============================================================================
# post_global_place.tcl
# Port cells, revision cells and spare clusters after global placement
# =============================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir port_cells.tcl]
source [file join $flow_dir spares.tcl]
