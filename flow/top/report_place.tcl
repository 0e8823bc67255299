# =============================================================================
# report_place.tcl
# Timing, size and congestion of the placed top
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/3_top_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_top_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Shuffle: from a tile's survivor or branch pins to a successor's slot pins
set survivor_out [get_pins -quiet u_tile_*/survivor*]
set branch_out   [get_pins -quiet u_tile_*/branch_*]
set survivor_in  [get_pins -quiet u_tile_*/pred_survivor_*]
set branch_in    [get_pins -quiet u_tile_*/pred_branch_*]
report_checks -through $survivor_out -to $survivor_in -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/3_shuffle_survivor.rpt
report_checks -through $branch_out -to $branch_in -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/3_shuffle_branch.rpt

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 buffers 0 physical 0 tiles 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { dict incr counts tiles; continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { dict incr counts physical; continue }
    dict incr counts cells
    if {[string match SDFH* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
dict with counts {
    puts [format "top cells %d (flip-flops %d, buffers %d), tiles %d, tap and fill %d" \
        $cells $flops $buffers $tiles $physical]
}
report_design_area

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/3_place.def
global_route -allow_congestion -congestion_report_file $reports/3_congestion.rpt -verbose
