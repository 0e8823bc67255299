# =============================================================================
# scan_stitch.tcl
# Two scan chains by location, after the first global placement
# =============================================================================

set block  [ord::get_db_block]
set chains 2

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
