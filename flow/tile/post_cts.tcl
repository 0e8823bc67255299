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
# Sample registers on a leaf of their own
# -----------------------------------------------------------------------------

# The first registers of sample0 and sample1 stand by their pins in the
# north-west corner, and the tree left most of them on a leaf that reaches
# that corner some 3 ps after the mean arrival. Hold of these inputs counts
# from the mean, so they are moved to a new leaf of the same cell, at their
# centre and fed from the same branch, which clocks them with the mean. The
# leaves that lose them are resized to keep their other registers where they
# were, since the lighter load would bring these some 5 ps earlier.
set sample_registers {}
foreach port [get_ports {sample0[*] sample1[*]}] {
    lassign [input_chain [get_name $port]] cells nets end
    lappend sample_registers [get_cells -of_objects $end]
}
set sample_clock_pins [get_pins -of_objects $sample_registers -filter "name==CLK"]

set old_leaves {}
foreach pin $sample_clock_pins {
    set leaf_net [get_nets -of_objects $pin]
    dict incr old_leaves [get_full_name [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction==output"]]]
}
set old_leaf [get_cells [lindex [lsort -stride 2 -index 1 -integer -decreasing $old_leaves] 0]]
set branch   [get_nets -of_objects [get_pins -of_objects $old_leaf -filter "direction==input"]]

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([clock_arrival $pin clk $corner min] + [clock_arrival $pin clk $corner max]) / 2}]
    }
    expr {$sum / [llength $pins]}
}

proc leaf_sinks {leaf} {
    set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==output"]]
    get_pins -of_objects $net -filter "direction==input"
}

# Arrival of the other registers on those leaves
set kept_arrivals {}
foreach leaf [dict keys $old_leaves] {
    set others {}
    foreach pin [leaf_sinks [get_cells $leaf]] {
        if {$pin ni $sample_clock_pins} { lappend others $pin }
    }
    dict set kept_arrivals $leaf [list [mean_arrival $others $::fast] [mean_arrival $others $::slow]]
}

# New leaf at the registers' centre
set x 0
set y 0
foreach register $sample_registers {
    set inst [sta::sta_to_db_inst $register]
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    $inst setDoNotTouch 0
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [sta::sta_to_db_net $branch]
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set count  [llength $sample_registers]
set centre [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]

set sample_leaf [insert_buffer -buffer_cell [get_property $old_leaf ref_name] -net $branch \
    -load_pins $sample_clock_pins -location $centre -buffer_name clkbuf_sample -net_name clknet_sample]
foreach register $sample_registers {
    [sta::sta_to_db_inst $register] setDoNotTouch 1
}
estimate_parasitics -placement
puts "Sample leaf [get_full_name $sample_leaf] ([get_property $sample_leaf ref_name]) at $centre for $count registers, from [dict keys $old_leaves]"

# Old leaves sized back to that arrival
dict for {leaf arrivals} $kept_arrivals {
    set leaf  [get_cells $leaf]
    set sinks [leaf_sinks $leaf]
    set keep  [get_property $leaf ref_name]
    set best  1e9
    foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f} {
        foreach flavor {R L SL} {
            set master BUF${size}_ASAP7_75t_$flavor
            if {[get_lib_cells -quiet */$master] eq ""} continue
            replace_cell $leaf $master
            set shift [expr {max(abs([mean_arrival $sinks $::fast] - [lindex $arrivals 0]),
                                 abs([mean_arrival $sinks $::slow] - [lindex $arrivals 1]))}]
            if {$shift < $best} {
                set best $shift
                set keep $master
            }
        }
    }
    replace_cell $leaf $keep
    puts [format "Leaf %s resized to %s for its %d other registers, which move by %.1f ps" [get_full_name $leaf] $keep [llength $sinks] $best]
}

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

# The margins are those of the threshold swaps on the routed tile, which can
# trade hold back for setup but add no delay of their own
proc input_score {pin} {
    set setup [expr {[end_slack $pin max $::slow] - $::env(ECO_INPUT_SETUP_MARGIN)}]
    set hold  [expr {[end_slack $pin min $::fast] - $::env(ECO_INPUT_HOLD_MARGIN)}]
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

# The reset and run registers stand on the ungated branch with the clock
# gate, which the tree builder balances against the gated one only coarsely.
# One layout left them 16 ps late with 45 ps of setup slack, beyond what
# sizing mends, so an input whose hold stays short while setup has that much
# to spare gets a delay buffer before its register and is sized again. The
# room counts from the routed setup margin, which the buffer's 30 ps at SS
# must keep.
set delay_buffers 0
set ports [get_ports {sample0[*] sample1[*] sample_live sample_first rst run}]
foreach port $ports {
    for {set pass 0} {$pass < 2} {incr pass} {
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
        set hold_short [expr {[end_slack $end min $::fast] < $::env(ECO_HOLD_MARGIN) + 2.0}]
        set setup_room [expr {[end_slack $end max $::slow] > $::env(ECO_SETUP_MARGIN) + 30.0}]
        if {$pass == 0 && $hold_short && $setup_room} {
            set driver [get_nets -of_objects $end]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $driver -load_pins $end \
                -buffer_name input_delay_[incr delay_buffers] -net_name input_delay_net_$delay_buffers
            estimate_parasitics -placement
            continue
        }
        break
    }
    foreach inst $cells {
        [sta::sta_to_db_inst $inst] setDoNotTouch 1
    }
    foreach net $nets {
        [sta::sta_to_db_net $net] setDoNotTouch 1
    }
    puts [format "Input %-14s setup %5.1f ps, hold %5.1f ps" [get_name $port] [end_slack $end max $::slow] [end_slack $end min $::fast]]
}

# -----------------------------------------------------------------------------
# Output registers
# -----------------------------------------------------------------------------

# The registers behind the survivor, corrected and history outputs came in
# as SDFHx4 in SLVT, whose clock pin draws nearly twice the power of a small
# LVT flip-flop. Each now takes the first twin in the list below, cheapest
# first, whose worst path from D or through QN keeps the setup margin, as long
# as the block's worst setup and hold do not fall. The ECO may still move it
# to a slower threshold on the routed wires.
set output_masters {x1 R  x1 L  x2 R  x2 L  x1 SL  x2 SL  x3 L  x3 SL  x4 L  x4 SL}

proc register_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {[get_name $pin] eq "CLK"} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

set output_registers {}
foreach port [get_ports {survivor[*] corrected0[*] corrected1[*] history_tail[*]}] {
    set path  [lindex [find_timing_paths -to $port -path_delay max -corner $::slow] 0]
    set start [get_cells -of_objects [get_property $path startpoint]]
    if {![string match SDFH* [get_property $start ref_name]]} { error "output [get_name $port] starts at [get_full_name $start], not a register" }
    dict set output_registers [get_full_name $start] 1
}

set sizes {}
foreach name [dict keys $output_registers] {
    set register [get_cells $name]
    set keep     [get_property $register ref_name]
    set setup    [worst_slack -max -corner $::slow]
    set hold     [worst_slack -min -corner $::fast]
    foreach {size flavor} $output_masters {
        set master SDFH${size}_ASAP7_75t_$flavor
        replace_cell $register $master
        if {[register_slack $register] >= $::env(SETUP_SLACK_MARGIN)
            && [worst_slack -max -corner $::slow] >= min($setup, $::env(SETUP_SLACK_MARGIN))
            && [worst_slack -min -corner $::fast] >= min($hold, $::env(HOLD_SLACK_MARGIN))} {
            set keep $master
            break
        }
    }
    replace_cell $register $keep
    dict incr sizes $keep
}
estimate_parasitics -placement
puts "Output registers: [dict size $output_registers], $sizes"

detailed_placement
