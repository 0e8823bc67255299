# =============================================================================
# post_cts.tcl
# Constraints against the built tree, then timing repair
# =============================================================================

set ::slow [lindex $::env(CORNERS) 0]
set ::fast [lindex $::env(CORNERS) 1]

# Port delays now count from the arrival of the tree, as sign-off reads it
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source [file join [file dirname [info script]] port_delays.tcl]
read_port_budgets $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper

# -----------------------------------------------------------------------------
# Sample inputs
# -----------------------------------------------------------------------------

# The samples, flags, reset and run have 125 ps at SS and must meet hold at FF
# on a gated branch of the tree that arrives late there. One hold buffer
# costs some 30 ps at SS for 12 ps at FF, more than the window leaves, so the
# buffer, gate, hold buffers and first register of each input are sized and
# given their threshold together instead, and the gate's inputs may trade
# places, for the most slack past both margins. The cells and nets are then
# left alone by later repairs.
proc end_slack {pin side corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
    get_property $path slack
}

# Hold is aimed 2 ps higher, because routing takes about that much from these
# paths, and the threshold swaps on the routed tile can trade it back for setup
# but add no delay of their own
proc input_score {pin} {
    set setup [expr {[end_slack $pin max $::slow] - $::env(SETUP_SLACK_MARGIN)}]
    set hold  [expr {[end_slack $pin min $::fast] - $::env(ECO_HOLD_MARGIN) - 2.0}]
    expr {min($setup, $hold)}
}

proc input_masters {inst} {
    set name [get_property $inst ref_name]
    if {![regexp {^([A-Z0-9]+)x[0-9]+[a-z]*_ASAP7_75t_[A-Z]+$} $name -> kind]} { return {} }
    switch $kind {
        BUF     { set sizes {x2 x3 x4 x5}; set flavors {R L SL} }
        SDFH    { set sizes {x1 x2 x3 x4}; set flavors {L SL} }
        default { set sizes {x2 x4 x6};    set flavors {R L SL} }
    }
    set masters {}
    foreach size $sizes {
        foreach flavor $flavors {
            set master ${kind}${size}_ASAP7_75t_$flavor
            if {[get_lib_cells -quiet */$master] ne ""} { lappend masters $master }
        }
    }
    return $masters
}

# The reset gate's two inputs differ by a picosecond or two, at a better ratio
# of the corners than any size
proc swap_inputs {inst} {
    set gate [sta::sta_to_db_inst $inst]
    set a [$gate findITerm A]
    set b [$gate findITerm B]
    if {$a eq "NULL" || $b eq "NULL" || [$gate findITerm C] ne "NULL"} { return 0 }
    set net_a [$a getNet]
    set net_b [$b getNet]
    $a disconnect
    $b disconnect
    $a connect $net_b
    $b connect $net_a
    return 1
}

set ports [get_ports {sample0[*] sample1[*] sample_live sample_first rst run}]
foreach port $ports {
    lassign [input_chain [get_name $port]] cells nets end
    set register [get_cells -of_objects $end]
    [sta::sta_to_db_inst $register] setDoNotTouch 0
    lappend cells $register
    set best [input_score $end]
    for {set round 0} {$round < 3} {incr round} {
        foreach inst $cells {
            set keep [get_property $inst ref_name]
            foreach master [input_masters $inst] {
                replace_cell $inst $master
                set score [input_score $end]
                if {$score > $best + 0.05} {
                    set best $score
                    set keep $master
                }
            }
            replace_cell $inst $keep
            if {[swap_inputs $inst]} {
                set score [input_score $end]
                if {$score > $best + 0.05} {
                    set best $score
                } else {
                    swap_inputs $inst
                }
            }
        }
    }
    foreach inst $cells {
        [sta::sta_to_db_inst $inst] setDoNotTouch 1
    }
    foreach net $nets {
        [sta::sta_to_db_net $net] setDoNotTouch 1
    }
    puts [format "Input %-14s setup %5.1f ps, hold %5.1f ps" [get_name $port] [end_slack $end max $::slow] [end_slack $end min $::fast]]
}

detailed_placement
