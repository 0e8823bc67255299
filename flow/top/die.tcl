# =============================================================================
# die.tcl
# Die and core of the top level from the tile size
# =============================================================================

source $::env(PSD_FLOW_DIR)/geometry.tcl

set geom [top_geometry]
set ::env(DIE_AREA)  [dict get $geom die]
set ::env(CORE_AREA) [dict get $geom core]
puts "die: $::env(DIE_AREA), core: $::env(CORE_AREA)"
