# =============================================================================
# report_place.tcl
# Timing, size and congestion of the placed top
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# Failing setup endpoints by class: count and worst slack. A path counts under
# the first pattern that its endpoint matches.
set endpoint_classes {
    survivor   {u_tile_*/pred_survivor_*}
    branch     {u_tile_*/pred_branch_*}
    static     {u_tile_*/expected* u_tile_*/start_* u_tile_*/loop_shift*}
    samples    {u_tile_*/sample* u_tile_*/rst u_tile_*/run}
    tile_scan  {u_tile_*/scan_*}
    pick       {g_column*}
    equalizer  {u_equalizer.*}
    output     {u_output.* det_*}
    scan_en    {*/SE}
    other      {*}
}

proc report_endpoint_classes {stage file} {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -format end -digits 1 > $file
    set counts [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match *VIOLATED* $line]} continue
        set endpoint [lindex $line 0]
        set slack [lindex $line end-1]
        foreach {class patterns} $::endpoint_classes {
            set hit 0
            foreach pattern $patterns { if {[string match $pattern $endpoint]} { set hit 1; break } }
            if {!$hit} continue
            if {![dict exists $counts $class]} { dict set counts $class [list 0 0.0] }
            lassign [dict get $counts $class] count worst
            dict set counts $class [list [incr count] [expr {min($worst, $slack)}]]
            break
        }
    }
    close $channel
    foreach {class patterns} $::endpoint_classes {
        if {![dict exists $counts $class]} continue
        lassign [dict get $counts $class] count worst
        puts [format "failing %-10s %-10s %5d endpoints, worst %7.1f ps" $stage $class $count $worst]
    }
}

# -----------------------------------------------------------------------------
# Timing on placement estimates
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/3_top_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_top_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_endpoint_classes placement $reports/3_failing_place.rpt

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
set counts [dict create cells 0 flops 0 buffers 0 physical 0 tiles 0 slvt 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { dict incr counts tiles; continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { dict incr counts physical; continue }
    dict incr counts cells
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match SDFH* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
dict with counts {
    puts [format "top cells %d (flip-flops %d, buffers %d, SLVT %d), tiles %d, tap and fill %d" \
        $cells $flops $buffers $slvt $tiles $physical]
}
report_design_area

# -----------------------------------------------------------------------------
# Congestion and timing on global routes
# -----------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/3_place.def
global_route -allow_congestion -congestion_report_file $reports/3_congestion.rpt -verbose

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_endpoint_classes route $reports/3_failing_route.rpt
report_checks -through $survivor_out -to $survivor_in -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/3_route_survivor.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/3_route_setup.rpt
