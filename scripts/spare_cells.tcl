# =============================================================================
# spare_cells.tcl
# Spare cell clusters placed on free row segments
# =============================================================================

# Cell kinds of one cluster, in their order along the row. The library has no
# 2:1 mux, so AO22x1 with one of the cluster's inverters stands for it.
set ::spare_kinds {
    tielo  TIELOx1  {}
    nand2  NAND2x1  {A B}
    and2   AND2x2   {A B}
    nand3  NAND3x1  {A B C}
    and3   AND3x1   {A B C}
    mux    AO22x1   {A1 A2 B1 B2}
    xor2   XOR2x1   {A B}
    flop0  SDFHx1   {D SE SI}
    flop1  SDFHx1   {D SE SI}
    inv3   INVx3    {A}
    inv6   INVx6    {A}
    buf4   BUFx4    {A}
    buf8   BUFx8    {A}
    nor2   NOR2x1   {A B}
    or2    OR2x2    {A B}
    nor3   NOR3x1   {A B C}
    or3    OR3x1    {A B C}
    tiehi  TIEHIx1  {}
}

# Inputs of the kinds up to flop1 take the tie-low cell, the rest the
# tie-high cell, so that neither drives more than 22 pins.
set ::spare_low_kinds {nand2 and2 nand3 and3 mux xor2 flop0 flop1}

proc spare_master {cell} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "spare cells: no master ${cell}_ASAP7_75t_L" }
    return $master
}

proc spare_width {masters} {
    set width 0
    foreach master $masters { incr width [$master getWidth] }
    return $width
}

# -----------------------------------------------------------------------------
# Free row segments
# -----------------------------------------------------------------------------

# Rows with their blocked spans (fixed cells, hard blockages and the cells
# already placed here) and walls at the edges of inclusive regions, so that a
# segment lies inside one region or outside all
proc spare_rows {} {
    set block [ord::get_db_block]
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set walls {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend walls [list [$box xMin] [$box yMin] [$box yMax]] [list [$box xMax] [$box yMin] [$box yMax]]
        }
    }

    set ::spare_row_list {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ylo [$box yMin]
        set yhi [$box yMax]
        set blocked {}
        foreach span $spans {
            lassign $span x0 y0 x1 y1
            if {$y0 < $yhi && $y1 > $ylo} { lappend blocked [list $x0 $x1] }
        }
        set cuts {}
        foreach wall $walls {
            lassign $wall x y0 y1
            if {$y0 < $yhi && $y1 > $ylo} { lappend cuts $x }
        }
        lappend ::spare_row_list [dict create ylo $ylo yhi $yhi xlo [$box xMin] xhi [$box xMax] \
            site [[$row getSite] getWidth] orient [$row getOrient] blocked $blocked cuts $cuts]
    }
}

proc spare_block_span {row_index x0 x1} {
    set entry [lindex $::spare_row_list $row_index]
    dict lappend entry blocked [list $x0 $x1]
    lset ::spare_row_list $row_index $entry
}

# Free spans of a row, as pairs of x, split at the region walls
proc spare_free_spans {entry} {
    set free {}
    set x [dict get $entry xlo]
    set end [dict get $entry xhi]
    foreach span [lsort -integer -index 0 [dict get $entry blocked]] {
        lassign $span x0 x1
        if {$x0 > $x} { lappend free [list $x [expr {min($x0, $end)}]] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $end} { lappend free [list $x $end] }

    set split {}
    foreach span $free {
        lassign $span lo hi
        foreach cut [lsort -integer [dict get $entry cuts]] {
            if {$cut > $lo && $cut < $hi} {
                lappend split [list $lo $cut]
                set lo $cut
            }
        }
        lappend split [list $lo $hi]
    }
    return $split
}

# Segment of the given width nearest to (x, y), in database units. Returns
# the row index and the segment's left edge.
proc spare_find_segment {x y width} {
    set best {}
    set best_cost inf
    set index -1
    foreach entry $::spare_row_list {
        incr index
        set row_y [expr {([dict get $entry ylo] + [dict get $entry yhi]) / 2}]
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} continue
        set site  [dict get $entry site]
        set origin [dict get $entry xlo]
        foreach span [spare_free_spans $entry] {
            lassign $span lo hi
            set lo [expr {$origin + int(ceil(double($lo - $origin) / $site)) * $site}]
            set hi [expr {$origin + int(floor(double($hi - $origin) / $site)) * $site}]
            if {$hi - $lo < $width} continue
            set left [expr {$x - $width / 2}]
            set left [expr {$origin + int(round(double($left - $origin) / $site)) * $site}]
            set left [expr {max($lo, min($left, $hi - $width))}]
            set cost [expr {hypot($left + $width / 2 - $x, $dy)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $left]
            }
        }
    }
    if {$best eq ""} { error "spare cells: no free row segment of width $width near ($x, $y)" }
    return $best
}

# Places the instances left to right on the segment, fixed, and adds them
# to the region that holds the segment
proc spare_place_row {insts x y} {
    set block [ord::get_db_block]
    set masters [lmap inst $insts { $inst getMaster }]
    set width [spare_width $masters]
    lassign [spare_find_segment $x $y $width] index left
    set entry [lindex $::spare_row_list $index]
    set row_y [dict get $entry ylo]

    set region "NULL"
    foreach candidate [$block getRegions] {
        foreach box [$candidate getBoundaries] {
            if {$left >= [$box xMin] && $left + $width <= [$box xMax] && $row_y >= [$box yMin] && $row_y < [$box yMax]} {
                set region $candidate
            }
        }
    }

    set at $left
    foreach inst $insts {
        $inst setOrient [dict get $entry orient]
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        if {$region ne "NULL"} { $region addInst $inst }
        incr at [[$inst getMaster] getWidth]
    }
    spare_block_span $index $left $at
    return [list $left $row_y]
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Creates one cluster near (x, y), in database units. Inputs are tied, the
# outputs stay open, and the flip-flops take the clock net.
proc spare_cluster {name x y clock_net} {
    set block [ord::get_db_block]
    set insts {}
    set kinds [dict create]
    foreach {kind cell pins} $::spare_kinds {
        set inst [odb::dbInst_create $block [spare_master $cell] spare_${name}_${kind}]
        if {$inst eq "NULL"} { error "spare cells: spare_${name}_${kind} exists already" }
        lappend insts $inst
        dict set kinds $kind $inst
    }

    set low  [odb::dbNet_create $block spare_${name}_low]
    set high [odb::dbNet_create $block spare_${name}_high]
    [[dict get $kinds tielo] findITerm L] connect $low
    [[dict get $kinds tiehi] findITerm H] connect $high
    foreach {kind cell pins} $::spare_kinds {
        set inst [dict get $kinds $kind]
        set net [expr {$kind in $::spare_low_kinds ? $low : $high}]
        foreach pin $pins { [$inst findITerm $pin] connect $net }
        if {[string match flop* $kind]} {
            [$inst findITerm CLK] connect $clock_net
        } else {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    lassign [spare_place_row $insts $x $y] left bottom
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "spare cells: %-10s %3d cells at (%.3f, %.3f)" $name [llength $insts] \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
}

# Clock net of a port, before the tree is built
proc spare_clock_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spare cells: no net on port $port" }
    return [$bterm getNet]
}
