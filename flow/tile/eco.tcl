# =============================================================================
# eco.tcl
# Threshold swaps on the routed tile
# =============================================================================

# Every move swaps a cell for its twin of another threshold, which has the
# same outline and pins, so no wire is touched and the routing stays as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) 1]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Port delays as sign-off reads them
source [file join [file dirname [info script]] port_delays.tcl]
read_port_budgets $::env(TILE_SDC)

# The loads of the constraints are timed only once extracted again
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# -----------------------------------------------------------------------------
# Cells and thresholds
# -----------------------------------------------------------------------------

set faster [dict create R L L SL]
set slower [dict create SL L L R]

proc flavor {inst} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $inst ref_name] -> flavor]} { return $flavor }
    return ""
}

proc swap {inst to} {
    regsub {_ASAP7_75t_(SL|L|R)$} [get_property $inst ref_name] _ASAP7_75t_$to master
    if {[get_lib_cells -quiet */$master] eq ""} { return 0 }
    replace_cell $inst $master
}

# The clock tree and the clock gate keep their thresholds, so that skew and
# the port budgets' mean arrival stay as the tree builder left them.
set clock_cells {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $inst ref_name]]} { dict set clock_cells [get_full_name $inst] 1 }
}
foreach net [get_nets clknet_*] {
    foreach pin [get_pins -of_objects $net -filter "direction==output"] {
        dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Cells that the layout holds fixed keep their threshold too
proc movable {inst} {
    expr {![dict exists $::clock_cells [get_full_name $inst]] && [flavor $inst] ne ""
          && ![[sta::sta_to_db_inst $inst] isDoNotTouch]}
}

proc share {} {
    set cells 0
    set slvt 0
    foreach inst [get_cells *] {
        set name [get_property $inst ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {[string match *_SL $name]} { incr slvt }
    }
    format "%d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]
}

proc summary {label} {
    puts [format "ECO %-10s setup %s %.1f ps, hold %s %.1f ps, %s" $label \
        $::slow [worst_slack -max -corner $::slow] $::fast [worst_slack -min -corner $::fast] [share]]
}

# Data-path instances of the failing paths, worst first
proc failing_paths {side corner limit} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -group_path_count 400 \
            -endpoint_path_count 1 -slack_max $limit -format json
    }
    set paths {}
    foreach check [lrange [split [string map {{"type":} \x01} $text] \x01] 1 end] {
        regexp {"endpoint": "([^"]*)"} $check -> end
        set data [string range $check [string first {"source_path"} $check] [string first {"target_clock"} $check]]
        set insts {}
        foreach {-> name} [regexp -all -inline {"instance": "([^"]+)"} $data] {
            if {$name ni $insts} { lappend insts $name }
        }
        # The capturing register's setup and hold times move with its threshold too
        if {[regexp {^(.*)/[^/]+$} $end -> register]} { lappend insts $register }
        lappend paths [list $end $insts]
    }
    return $paths
}

proc end_slack {end side corner} {
    set object [get_pins -quiet $end]
    if {$object eq ""} { set object [get_ports $end] }
    with_output_to_variable text { report_checks -path_delay $side -corner $corner -to $object -format slack_only -digits 4 }
    if {[regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} { return $slack }
    return 1e9
}

# -----------------------------------------------------------------------------
# Setup: faster thresholds along the failing paths
# -----------------------------------------------------------------------------

proc repair_setup {} {
    set swaps 0
    for {set round 0} {$round < 6} {incr round} {
        set gained 0
        foreach path [failing_paths max $::slow $::setup_margin] {
            lassign $path end insts
            foreach name $insts {
                set inst [get_cells $name]
                if {![movable $inst] || ![dict exists $::faster [flavor $inst]]} continue
                set before  [end_slack $end max $::slow]
                if {$before >= $::setup_margin} break
                set hold    [worst_slack -min -corner $::fast]
                set from    [flavor $inst]
                if {![swap $inst [dict get $::faster $from]]} continue
                set after   [end_slack $end max $::slow]
                set hold_ok [expr {[worst_slack -min -corner $::fast] >= min($hold, $::hold_margin)}]
                if {$after > $before + 0.05 && $hold_ok} {
                    incr swaps
                    incr gained
                } else {
                    swap $inst $from
                }
            }
        }
        if {!$gained} break
    }
    puts "ECO setup: $swaps cells to a faster threshold"
}

# -----------------------------------------------------------------------------
# Hold: slower thresholds along the paths short of the margin
# -----------------------------------------------------------------------------

proc repair_hold {} {
    set swaps 0
    for {set round 0} {$round < 6} {incr round} {
        set gained 0
        foreach path [failing_paths min $::fast $::hold_margin] {
            lassign $path end insts
            foreach name $insts {
                set inst [get_cells $name]
                if {![movable $inst] || ![dict exists $::slower [flavor $inst]]} continue
                set before [end_slack $end min $::fast]
                if {$before >= $::hold_margin} break
                set setup  [worst_slack -max -corner $::slow]
                set from   [flavor $inst]
                if {![swap $inst [dict get $::slower $from]]} continue
                set after  [end_slack $end min $::fast]
                set setup_ok [expr {[worst_slack -max -corner $::slow] >= min($setup, $::setup_margin)}]
                if {$after > $before + 0.05 && $setup_ok} {
                    incr swaps
                    incr gained
                } else {
                    swap $inst $from
                }
            }
        }
        if {!$gained} break
    }
    puts "ECO hold: $swaps cells to a slower threshold"
}

# -----------------------------------------------------------------------------
# Recovery: slower thresholds wherever setup keeps its margin
# -----------------------------------------------------------------------------

# A cell moves to the slower twin only if the worst path through any of its
# data pins keeps the margin and the worst slack of the block does not fall,
# since the twin loads its drivers a little differently. A flip-flop's D and
# SI count too, because its setup time grows with the threshold, and its hold
# time is checked at the fast corner.
proc data_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {[get_name $pin] eq "CLK"} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

proc recover {kind from to} {
    set ranked {}
    foreach inst [get_cells *] {
        if {![movable $inst] || [flavor $inst] ne $from} continue
        if {[string match SDFH* [get_property $inst ref_name]] != ($kind eq "flip-flops")} continue
        set worst [data_slack $inst]
        if {$worst > $::setup_margin + $::recover_guard} { lappend ranked [list $inst $worst] }
    }
    set swaps 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set inst  [lindex $entry 0]
        set setup [worst_slack -max -corner $::slow]
        set flop  [string match SDFH* [get_property $inst ref_name]]
        if {$flop} { set hold [worst_slack -min -corner $::fast] }
        if {![swap $inst $to]} continue
        set kept [expr {[data_slack $inst] >= $::setup_margin + $::recover_guard
                        && [worst_slack -max -corner $::slow] >= min($setup, $::setup_margin)}]
        if {$kept && $flop} {
            set kept [expr {[worst_slack -min -corner $::fast] >= min($hold, $::hold_margin)}]
        }
        if {$kept} {
            incr swaps
        } else {
            swap $inst $from
        }
    }
    puts "ECO recovery: $swaps $kind from $from to $to"
}

# -----------------------------------------------------------------------------
# Sample inputs: thresholds for both margins
# -----------------------------------------------------------------------------

# The cells from each sample, flag, reset and run input to its first register
# were sized before routing and held since. On the routed wires their
# thresholds are now chosen together, every combination tried, for the most
# slack past both margins among those that keep the setup margin. The
# flip-flop stays off RVT for its setup time.
proc pin_slack {pin side corner} {
    get_property [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0] slack
}

proc balance_inputs {} {
    foreach port [get_ports {sample0[*] sample1[*] sample_live sample_first rst run}] {
        lassign [input_chain [get_name $port]] cells nets end
        lappend cells [get_cells -of_objects $end]
        set choices {{}}
        foreach inst $cells {
            [sta::sta_to_db_inst $inst] setDoNotTouch 0
            set flavors [expr {[string match SDFH* [get_property $inst ref_name]] ? {L SL} : {R L SL}}]
            set grown {}
            foreach choice $choices {
                foreach flavor $flavors { lappend grown [concat $choice $flavor] }
            }
            set choices $grown
        }
        set best {}
        set best_score -1e9
        foreach choice $choices {
            foreach inst $cells flavor $choice { swap $inst $flavor }
            set setup [expr {[pin_slack $end max $::slow] - $::input_setup_margin}]
            set hold  [expr {[pin_slack $end min $::fast] - $::input_hold_margin}]
            set score [expr {$setup < 0 ? $setup - 1000.0 : min($setup, $hold)}]
            if {$score > $best_score + 0.05} {
                set best_score $score
                set best $choice
            }
        }
        foreach inst $cells flavor $best {
            swap $inst $flavor
            [sta::sta_to_db_inst $inst] setDoNotTouch 1
        }
        puts [format "ECO input %-14s setup %5.1f ps, hold %5.1f ps" [get_name $port] [pin_slack $end max $::slow] [pin_slack $end min $::fast]]
    }
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

set recover_guard $::env(ECO_RECOVER_GUARD)
set input_setup_margin $::env(ECO_INPUT_SETUP_MARGIN)
set input_hold_margin  $::env(ECO_INPUT_HOLD_MARGIN)

summary routed
repair_setup
summary setup

# Flip-flops go first: their clock pins make a slower twin save the most
# power, so they take the slack before the logic does
recover flip-flops SL L
recover flip-flops L R
recover cells SL L
recover cells L R
summary recovery

balance_inputs
summary inputs
repair_hold
summary hold
repair_setup
summary final

# The tile's timing view states a minimum period that the top's sign-off
# holds the clock's period against, and its writer reads the paths into the
# branch unit up to 16 ps worse than this timer without the credit for the
# common clock path. Register paths are therefore sped up last, with the
# credit off, to a margin that clears that (run 154: 808.7 ps in the view;
# 3 ps left it there, 18 ps gave 790.5 ps).
set ::sta_crpr_enabled 0
set ::setup_margin $::env(ECO_PERIOD_MARGIN)
repair_setup
set ::sta_crpr_enabled 1
set ::setup_margin $::env(ECO_SETUP_MARGIN)
summary period

report_checks -path_delay max -corner $slow -group_path_count 10 -format end
report_checks -path_delay min -corner $fast -group_path_count 10 -format end
report_checks -path_delay max -corner $slow -digits 1
report_checks -path_delay min -corner $fast -digits 1

write_db $::env(RESULTS_DIR)/5_4_eco.odb
