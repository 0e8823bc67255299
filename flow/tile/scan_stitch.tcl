# =============================================================================
# scan_stitch.tcl
# Two scan chains by location, after the first global placement
# =============================================================================

set block  [ord::get_db_block]
set chains 2

# The pins are fixed in the floorplan, so the flow skips its placement without
# pins, and the chains are stitched by location
if {[all_pins_placed]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Scan flip-flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}

# The north half forms chain 0 and the south half chain 1. Each chain runs in
# horizontal bands, west along one and east along the next, so that it starts
# and ends near the east edge where the scan pins are.
set flops [lsort -integer -decreasing -index 2 $flops]

# A chain's last flip-flop drives scan_out, which has the port budget of the
# function mode. Placement moves a flip-flop towards its own logic after the
# stitch, so each chain ends on a register of an east output (corrected pair
# or history tail), which stays beside the east edge, and not on the last of
# its band.
proc east_port_register {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return 0 }
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    foreach net $nets {
        foreach bterm [$net getBTerms] {
            if {[regexp {^(corrected[01]|history_tail)\[} [$bterm getName]]} { return 1 }
        }
    }
    return 0
}

# Chain 0 ends on the northernmost of them, chain 1 on the southernmost
set port_registers {}
foreach flop $flops {
    if {[east_port_register [lindex $flop 0]]} { lappend port_registers $flop }
}
if {[llength $port_registers] < $chains} { error "found [llength $port_registers] registers of east outputs to end the scan chains" }
set chain_ends [list [lindex $port_registers 0] [lindex $port_registers end]]
foreach flop $chain_ends {
    set flops [lsearch -all -inline -not -exact $flops $flop]
}

set share [expr {int(ceil([llength $flops] / double($chains)))}]
set band_count 8

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set band_size [expr {int(ceil([llength $members] / double($band_count)))}]
    set order {}
    for {set band 0} {$band < $band_count} {incr band} {
        set slice [lrange $members [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
        if {$band % 2 == 0} {
            lappend order {*}[lsort -integer -decreasing -index 1 $slice]
        } else {
            lappend order {*}[lsort -integer -increasing -index 1 $slice]
        }
    }

    lappend order [lindex $chain_ends $chain]

    # scan_in -> SI ... QN -> SI ... QN -> scan_out
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set qn  [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
    }

    # The RTL ties the scan outputs low: the tie cell and its net go
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $scan_out connect $net

    puts "Scan chain $chain: [llength $order] flip-flops"
}
