# =============================================================================
# report_stage.tcl
# Timing, clocks and size of a saved top stage, one corner
# =============================================================================

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages are extracted, earlier ones estimated
if {[string match {[56]_*} $::env(REPORT_STAGE)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORT_OUT).spef
    read_spef $::env(REPORT_OUT).spef
    file delete $::env(REPORT_OUT).spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The mode as sign-off reads it: scan_en held in the function mode
unset -nocomplain ::env(PSD_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set out $::env(REPORT_OUT)
set tag "$::env(REPORT_STAGE) $::env(REPORT_MODE) $::env(REPORT_CORNER)"

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out.hold.rpt
puts [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $tag \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The shift mode holds scan_en at 1, so its own paths are timed here with
# that case analysis taken off: its switch must settle within a shift cycle.
if {$::env(REPORT_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1 > $out.scan_en.rpt
    report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $out.scan_en.rpt
    foreach side {max min} {
        set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side] 0]
        puts [format "%s: scan_en %s slack %.1f ps, arrival %.1f ps" $tag $side \
            [get_property $path slack] [get_property $path arrival]]
    }
    set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

proc late_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return "" }
    return $late
}

proc spread {name values} {
    if {![llength $values]} { return }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s: %-28s %5d pins, %6.1f to %6.1f ps, mean %6.1f, skew %5.1f" $::tag $name [llength $values] \
        [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    return $mean
}

if {$::env(REPORT_MODE) eq "func"} {
    foreach clock {clk pclk} {
        set registers {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            set at [late_arrival $pin $clock]
            if {$at ne ""} { dict set registers [get_full_name $pin] $at }
        }
        set mean [spread "$clock registers" [dict values $registers]]
        if {$clock ne "clk"} continue

        set tiles {}
        foreach pin [get_pins u_tile_*/clk] { lappend tiles [late_arrival $pin clk] }
        spread "clk tile pins" $tiles

        # Registers on port paths, held against the mean of all registers
        set port_registers {}
        foreach path [find_timing_paths -from [get_ports adc_*] -group_path_count 10000 -endpoint_path_count 1] {
            set clock_pin [get_pins -quiet [get_full_name [[get_property $path endpoint] instance]]/CLK]
            if {$clock_pin ne ""} { lappend port_registers [get_full_name $clock_pin] }
        }
        foreach path [find_timing_paths -to [get_ports det_*] -group_path_count 10000 -endpoint_path_count 1] {
            lappend port_registers [get_full_name [get_property $path startpoint]]
        }
        set offsets {}
        foreach name [lsort -unique $port_registers] {
            if {[dict exists $registers $name]} { lappend offsets [expr {[dict get $registers $name] - $mean}] }
        }
        spread "clk port registers - mean" $offsets
    }
    report_clock_skew -clock clk -digits 1 > $out.skew.rpt
}

# -----------------------------------------------------------------------------
# Electrical limits
# -----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
puts [format "%s: slew misses %d, capacitance misses %d, fanout misses %d" $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------

if {$::env(REPORT_MODE) eq "func" && $::env(REPORT_CORNER) eq "slow"} {
    set block [ord::get_db_block]
    set counts [dict create cells 0 flops 0 buffers 0 clock 0 physical 0 slvt 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { dict incr counts physical; continue }
        dict incr counts cells
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[string match SDFH* $name] || [string match DFF* $name]} { dict incr counts flops }
        if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { dict incr counts clock }
    }
    dict with counts {
        puts [format "%s: top cells %d (flip-flops %d, buffers %d, clock tree %d, SLVT %d), tap and fill %d" \
            $tag $cells $flops $buffers $clock $slvt $physical]
    }
    report_design_area
}
