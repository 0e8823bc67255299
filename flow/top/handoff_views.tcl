# =============================================================================
# handoff_views.tcl
# Timing view and abstract of one level
# =============================================================================

foreach lef $::env(VIEW_TECH_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
# The SDC holds no driving cell, since write_timing_model would count the
# clock port's driver into every arc
if {[info exists ::env(VIEW_SDC)]} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_OUT)_$::env(VIEW_CORNER).lib
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The grid's pins are on M9 alone. The M8 straps join them as pins of their
# own here, in this session only, so that the SoC's grid may land on either.
if {[info exists ::env(VIEW_LEF)]} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set pin [odb::dbBPin_create [$block findBTerm $name]]
        foreach swire [[$block findNet $name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} continue
                odb::dbBox_create $pin [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        $pin setPlacementStatus FIRM
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).lef
}
