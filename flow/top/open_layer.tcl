# =============================================================================
# open_layer.tcl
# Abstract of the tile with its top layer open to the top's routing
# =============================================================================

# The tile routes its signals on M2 to M5, and its M6 holds only the supply
# straps, which are its supply pins. The top routes M6 across the tile between
# those straps, since M6 is the only horizontal layer that it can take over a
# tile (M8 holds the supply mesh and M7 runs north to south). The abstract
# therefore blocks M1 to M5 whole and gives M6 as the tile's own shapes: the
# straps as pins, and any other M6 shape (a via's enclosure outside a strap) as
# an obstruction.
#
# open_layer_abstract LEF LAYER rewrites LEF, written with
# -bloat_occupied_layers, in place. It stops with an error if a signal wire of
# the block lies on LAYER, since the top could then route into it.

proc open_layer_shapes {block layer_name} {
    set tech_layer [[ord::get_db_tech] findLayer $layer_name]
    if {$tech_layer eq "NULL"} { error "open_layer: no layer $layer_name" }

    # Signal wires on the layer
    set signal 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set it [odb::dbWireShapeItr]
        $it begin $wire
        while {[$it next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {[$via getTopLayer] eq $tech_layer || [$via getBottomLayer] eq $tech_layer} { incr signal }
            } elseif {[$shape getTechLayer] eq $tech_layer} {
                incr signal
            }
        }
    }
    if {$signal > 0} {
        error "open_layer: $signal shapes of signal wires lie on $layer_name, which the top routes over the block"
    }

    # Supply shapes: straps, and via enclosures that a strap does not cover
    set straps {}
    set others {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    foreach via_box [$box getViaBoxes] {
                        if {[$via_box getTechLayer] ne $tech_layer} continue
                        lappend others [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                    }
                } elseif {[$box getTechLayer] eq $tech_layer} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    if {[llength $straps] == 0} { error "open_layer: no supply strap on $layer_name" }
    set outside {}
    foreach box $others {
        lassign $box x1 y1 x2 y2
        set covered 0
        foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            if {$x1 >= $sx1 && $y1 >= $sy1 && $x2 <= $sx2 && $y2 <= $sy2} { set covered 1; break }
        }
        if {!$covered} { lappend outside $box }
    }
    return [list $straps $outside]
}

proc open_layer_abstract {lef layer_name} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [open_layer_shapes $block $layer_name] straps outside

    set in [open $lef]
    set lines [split [read $in] "\n"]
    close $in

    # Drop the layer's whole-block rectangle from the obstructions, and put
    # the shapes outside the straps in its place
    set out {}
    set in_obs 0
    set skip 0
    set dropped 0
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} { set in_obs 1 }
        if {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> name]} {
            set skip [expr {$name eq $layer_name}]
            if {$skip} {
                incr dropped
                if {[llength $outside] > 0} {
                    lappend out $line
                    foreach box $outside {
                        lassign $box x1 y1 x2 y2
                        lappend out [format "     RECT  %.4f %.4f %.4f %.4f ;" \
                            [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
                            [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
                    }
                }
                continue
            }
        }
        if {$in_obs && $words eq "END"} { set in_obs 0; set skip 0 }
        if {$skip} continue
        lappend out $line
    }
    if {$dropped != 1} { error "open_layer: $lef has $dropped obstructions on $layer_name, not one" }

    set fh [open $lef w]
    puts -nonewline $fh [join $out "\n"]
    close $fh
    puts [format "open_layer: %s open over the block, %d straps as pins, %d via shapes as obstructions" \
        $layer_name [llength $straps] [llength $outside]]
}
