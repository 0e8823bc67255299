# =============================================================================
# die.tcl
# Die and core of the top level from the tile size
# =============================================================================

source $::env(PSD_FLOW_DIR)/geometry.tcl

set geom [top_geometry]
set ::env(DIE_AREA)  [dict get $geom die]
set ::env(CORE_AREA) [dict get $geom core]
puts "die: $::env(DIE_AREA), core: $::env(CORE_AREA)"

# Revision cells held from here on. The tie repair below would otherwise take
# over their loads with tie cells of its own, and a metal-only change needs
# both cells of each bit where the placement puts them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(PSD_REVISION_CELLS) [$inst getName]]} { $inst setDoNotTouch 1 }
}
