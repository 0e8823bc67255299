# =============================================================================
# handoff_views.tcl
# Abstract and timing view of the routed top at one corner
# =============================================================================

foreach lef $::env(VIEW_TECH_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_OUT)_$::env(VIEW_CORNER).spef
read_spef $::env(VIEW_OUT)_$::env(VIEW_CORNER).spef
file delete $::env(VIEW_OUT)_$::env(VIEW_CORNER).spef

# The SDC holds no driving cell, since write_timing_model would count the
# clock port's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_OUT)_$::env(VIEW_CORNER).lib
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).lef
}
