# =============================================================================
# handoff_spef.tcl
# Parasitics of one level from its final DEF
# =============================================================================

foreach lef $::env(SPEF_LEFS) { read_lef $lef }
read_def $::env(SPEF_DEF)

# The LEF leaves the cut layers without resistance. They get the platform's
# via resistances (kohm in setRC.tcl, ohm in the database).
set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rules]]
close $rules
if {![llength $vias]} {
    error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line cut kohm} $vias {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
