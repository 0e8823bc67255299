# =============================================================================
# tile_views.tcl
# Abstract and timing view of the tile at one corner
# =============================================================================

foreach lef $::env(VIEW_TECH_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)

# The SDC holds no driving cell, since write_timing_model would count the
# clock port's driver into every arc.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Wires are extracted from a routed tile, and estimated from a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name psd_tile_$::env(VIEW_CORNER) $::env(VIEW_OUT)_$::env(VIEW_CORNER).lib
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).lef
    source [file join [file dirname [info script]] open_layer.tcl]
    open_layer_abstract $::env(VIEW_OUT).lef M6
}
