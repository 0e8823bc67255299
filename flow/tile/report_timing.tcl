# =============================================================================
# report_timing.tcl
# Slow-corner timing and size of a saved stage
# =============================================================================

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb

# Behind the tree, port delays count from its mean arrival
set ::clock_tree_built [expr {![string match {[123]_*} $::env(TIMING_STAGE)]}]
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages are extracted, earlier ones estimated
if {[string match {[56]_*} $::env(TIMING_STAGE)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------

report_design_area

set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 gates 0 slvt 0 physical 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { dict incr counts physical; continue }
    dict incr counts cells
    if {[string match SDFH* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[string match *_SL $name]} { dict incr counts slvt }
}
dict with counts {
    puts [format "cells %d (flip-flops %d, clock gates %d, SLVT %.1f%%), tap and fill %d" \
        $cells $flops $gates [expr {100.0 * $slvt / max($cells, 1)}] $physical]
}

write_def $::env(RESULTS_DIR)/$::env(TIMING_STAGE).def
