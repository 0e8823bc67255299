# =============================================================================
# recover.tcl
# Threshold recovery by slack on the extracted top
# =============================================================================

# Every move swaps a cell for its twin of the next slower threshold, which
# has the same outline and pins, so no wire is touched. The router's own
# power recovery gives nothing back on this top: it weighs the whole block's
# worst slack against area and takes every move back.

source [file join [file dirname [info script]] shuffle_budgets.tcl]

set setup_margin  $::env(PSD_RECOVER_SETUP_MARGIN)
set shuffle_guard $::env(PSD_RECOVER_SHUFFLE_GUARD)
set hold_margin   $::env(HOLD_SLACK_MARGIN)

proc flavor {inst} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $inst ref_name] -> flavor]} { return $flavor }
    return ""
}

# A twin that the flow bars is not taken, as repair would not take it
proc swap {inst to} {
    regsub {_ASAP7_75t_(SL|L|R)$} [get_property $inst ref_name] _ASAP7_75t_$to master
    if {[get_lib_cells -quiet */$master] eq ""} { return 0 }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} { return 0 }
    }
    replace_cell $inst $master
    return 1
}

# -----------------------------------------------------------------------------
# Cells that keep their threshold
# -----------------------------------------------------------------------------

# The clock trees and clock gates keep theirs, so that skew and the mean
# arrival of the port budgets stay as the tree builder left them, and so do
# the spare cells and every cell that the layout holds.
set kept [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $inst ref_name]]} { dict set kept [get_full_name $inst] 1 }
}
foreach net [get_nets clknet_*] {
    foreach pin [get_pins -of_objects $net -filter "direction==output"] {
        dict set kept [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Sign-off counts the port budgets from a reference register of its own
# choice, which the flow's timing does not know, so the cells between a port
# and its registers keep their thresholds too.
foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    dict set kept [get_full_name $inst] 1
}

proc movable {inst} {
    set name [get_full_name $inst]
    expr {![dict exists $::kept $name] && ![string match spare_* $name] && [flavor $inst] ne ""
          && ![[sta::sta_to_db_inst $inst] isDoNotTouch]}
}

proc pin_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# -----------------------------------------------------------------------------
# Shuffle connections through each repeater
# -----------------------------------------------------------------------------

set through [dict create]
foreach connection $connections {
    lassign $connection source output sink input bound
    set net [[$block findInst $source] findITerm $output]
    foreach inst [repeaters_to [$net getNet] $sink $input] {
        dict lappend through [$inst getName] $connection
    }
}

# A repeater on a shuffle connection may slow it to the guard under its bound,
# or not at all where it is nearer than that already.
proc shuffle_kept {name before} {
    foreach connection [dict get $::through $name] delay $before {
        lassign $connection source output sink input bound
        set after [pin_delay "$source/$output" "$sink/$input"]
        if {$after > $bound - $::shuffle_guard && $after > $delay + 0.05} { return 0 }
    }
    return 1
}

proc shuffle_delays {name} {
    lmap connection [dict get $::through $name] {
        lassign $connection source output sink input bound
        pin_delay "$source/$output" "$sink/$input"
    }
}

# -----------------------------------------------------------------------------
# Recovery
# -----------------------------------------------------------------------------

# A cell takes the slower twin where every path through it keeps the setup
# margin and the block's worst setup slack does not fall below it. A register
# also changes its setup and hold times, so the worst hold slack must keep the
# hold margin too.
proc recover {from to} {
    set ranked {}
    foreach inst [get_cells *] {
        if {![movable $inst] || [flavor $inst] ne $from} continue
        set slack [pin_slack $inst]
        if {$slack > $::setup_margin} { lappend ranked [list $inst $slack] }
    }
    set swaps 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set inst [lindex $entry 0]
        set name [get_full_name $inst]
        set setup [worst_slack -max]
        set register [string match SDF* [get_property $inst ref_name]]
        if {$register} { set hold [worst_slack -min] }
        set shuffle [dict exists $::through $name]
        if {$shuffle} { set delays [shuffle_delays $name] }
        if {![swap $inst $to]} continue
        set kept [expr {[pin_slack $inst] >= $::setup_margin && [worst_slack -max] >= min($setup, $::setup_margin)}]
        if {$kept && $register} { set kept [expr {[worst_slack -min] >= min($hold, $::hold_margin)}] }
        if {$kept && $shuffle} { set kept [shuffle_kept $name $delays] }
        if {$kept} {
            incr swaps
        } else {
            swap $inst $from
        }
    }
    puts [format "recovery %s to %s: %d of %d cells, setup %.1f ps, hold %.1f ps" \
        $from $to $swaps [llength $ranked] [worst_slack -max] [worst_slack -min]]
}

recover SL L
recover L R
