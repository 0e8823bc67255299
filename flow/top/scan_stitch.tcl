# =============================================================================
# scan_stitch.tcl
# Seventeen scan chains by location, after the first global placement
# =============================================================================

set block [ord::get_db_block]

# Chain i (0 to 15) enters tile i, leaves it through the tile's second chain
# and then takes a share of the clk flip-flops near that tile. Chain 16 holds
# the pclk flip-flops. A synchronizer's first stage never ends a chain.

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------

# The pins are fixed in the floorplan, so the flow skips its placement without
# pins. The chains are stitched by location, so that placement runs here.
if {[all_pins_placed]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# -----------------------------------------------------------------------------
# Flip-flops by clock
# -----------------------------------------------------------------------------

proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return ""
}

set flops [dict create clk {} pclk {}]
set first_stages 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} { error "scan: [$inst getName] is clocked from '$source'" }
    lassign [$inst getLocation] x y
    set first [string match $::env(PSD_SYNC_FIRST) [$inst getName]]
    incr first_stages $first
    dict lappend flops $source [list $inst $x $y $first]
}
if {$first_stages == 0} { error "scan: no synchronizer first stage matches $::env(PSD_SYNC_FIRST)" }

# -----------------------------------------------------------------------------
# Shares of the clk flip-flops
# -----------------------------------------------------------------------------

# Each flip-flop goes to the nearest tile that still has room, the closest
# pairs first, so that every chain holds an even share.
set tiles {}
for {set chain 0} {$chain < 16} {incr chain} {
    set tile [$block findInst [format u_tile_%02d $chain]]
    set box [$tile getBBox]
    lappend tiles [list $chain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clk_flops [dict get $flops clk]
set room [expr {int(ceil([llength $clk_flops] / 16.0))}]
set pairs {}
foreach flop $clk_flops {
    lassign $flop inst x y
    foreach tile $tiles {
        lassign $tile chain tx ty
        lappend pairs [list [expr {abs($x - $tx) + abs($y - $ty)}] $chain $inst]
    }
}
set share [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain inst
    if {[dict exists $taken $inst]} continue
    if {[dict exists $share $chain] && [llength [dict get $share $chain]] >= $room} continue
    dict set taken $inst 1
    dict lappend share $chain $inst
}

# -----------------------------------------------------------------------------
# Order within a chain
# -----------------------------------------------------------------------------

# Nearest neighbour from the chain's start. The last flip-flop that is no
# synchronizer's first stage then moves to the end.
proc chain_order {members start_x start_y} {
    set order {}
    set x $start_x
    set y $start_y
    while {[llength $members]} {
        set best 0
        set best_distance -1
        set index 0
        foreach member $members {
            lassign [[lindex $member 0] getLocation] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set member [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $member
        lassign [[lindex $member 0] getLocation] x y
    }
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [lindex $order $last 1]} { incr last -1 }
    if {$last >= 0} {
        set member [lindex $order $last]
        set order [lreplace $order $last $last]
        lappend order $member
    }
    if {[llength $order] && [lindex $order end 1]} { error "scan: a chain would end on a first stage" }
    return $order
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties some scan outputs low: the tie cell and its net go
proc free_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old eq "NULL"} { return }
    $bterm disconnect
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

proc stitch {net order port} {
    foreach member $order {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    free_port $port
    [[ord::get_db_block] findBTerm $port] connect $net
}

# -----------------------------------------------------------------------------
# Chains 0 to 15 through the tiles
# -----------------------------------------------------------------------------

foreach flop $clk_flops { dict set first_of [lindex $flop 0] [lindex $flop 3] }
for {set chain 0} {$chain < 16} {incr chain} {
    set tile [$block findInst [format u_tile_%02d $chain]]
    set tile_in  [$tile findITerm "scan_in\[0\]"]
    set tile_out [$tile findITerm "scan_out\[1\]"]

    # scan_in[i] enters the tile's first chain, and the second one follows it
    set link [$tile findITerm "scan_out\[0\]"]
    set link_net [$link getNet]
    if {$link_net eq "NULL" || [$tile findITerm "scan_in\[1\]"] ni [$link_net getITerms]} {
        error "scan: tile $chain does not link its two chains"
    }
    set in_net [port_net "scan_in\[$chain\]"]
    if {[$tile_in getNet] ne $in_net} { $tile_in connect $in_net }

    set out_net [$tile_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block [format tile_scan_out_%02d $chain]]
        $tile_out connect $out_net
    }
    foreach bterm [$out_net getBTerms] { $bterm disconnect }

    # Once the port has left it, the net must not keep the port's name, or a
    # netlist would join it with the port's own net
    if {[$out_net getName] eq "scan_out\[$chain\]"} { $out_net rename [format tile_scan_out_%02d $chain] }

    set members {}
    if {[dict exists $share $chain]} {
        foreach inst [dict get $share $chain] { lappend members [list $inst [dict get $first_of $inst]] }
    }
    lassign [$tile getLocation] start_x start_y
    set order [chain_order $members $start_x $start_y]
    stitch $out_net $order "scan_out\[$chain\]"
    puts "Scan chain $chain: tile u_tile_[format %02d $chain] and [llength $order] flip-flops"
}

# -----------------------------------------------------------------------------
# Chain 16 through the pclk flip-flops
# -----------------------------------------------------------------------------

set members [lmap flop [dict get $flops pclk] { list [lindex $flop 0] [lindex $flop 3] }]
# The pins are not placed yet: the chain starts at the middle of the south edge
set core [$block getCoreArea]
set order [chain_order $members [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]]
stitch [port_net "scan_in\[16\]"] $order "scan_out\[16\]"
puts "Scan chain 16: [llength $order] flip-flops"
