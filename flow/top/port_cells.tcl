# =============================================================================
# port_cells.tcl
# Port registers and drivers of the top beside their pins
# =============================================================================

# The pins are fixed, so the cells between a west or east pin and its port
# register are moved to that pin after global placement, and the detailed
# placer finds their sites. The port timing then no longer depends on where
# the placer has put the rest of the equalizer or the output stage.

set block [ord::get_db_block]

proc is_register {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc pin_spot {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - 4 * $row_height))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    list $x $y
}

# Cells from a net forward up to and including the first registers
proc input_cone {net depth} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $::port_seen [$inst getName]]} continue
        dict set ::port_seen [$inst getName] 1
        lappend cells $inst
        if {[is_register $inst]} continue
        if {$depth >= 8} { error "port cells: [$inst getName] lies more than eight cells from its pin" }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[input_cone [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $cells
}

# Buffers and inverters from an output pin back to its register
proc output_chain {net} {
    set cells {}
    while {[llength $cells] < 6} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "port cells: net [$net getName] has no driver" }
        lappend cells $driver
        if {[is_register $driver]} { return $cells }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            error "port cells: [$driver getName] between an output and its register is no buffer"
        }
        set net [[$driver findITerm A] getNet]
    }
    error "port cells: no register within six cells of [$net getName]"
}

# The port buffers come after the strips were filled, and the detailed placer
# keeps cells that are no member out of a strip: they join the strip here.
set ::port_moved [dict create]
proc move_to {cells spot strip} {
    set region [[ord::get_db_block] findRegion $strip]
    if {$region eq "NULL"} { error "port cells: no region $strip" }
    foreach inst $cells {
        if {[dict exists $::port_moved [$inst getName]]} continue
        if {[$inst getRegion] eq "NULL"} { $region addInst $inst }
        $inst setLocation {*}$spot
        $inst setPlacementStatus PLACED
        dict set ::port_moved [$inst getName] 1
    }
}

# -----------------------------------------------------------------------------
# West edge: samples and reset
# -----------------------------------------------------------------------------

# A register that two sample bits reach goes with the first of them. The
# reset's synchronizer goes to rst_n with both stages, so that the
# asynchronous wire stays short.
set inputs 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(adc_sample[01]\[\d+\]|rst_n)$} $name]} continue
    set ::port_seen [dict create]
    set cells [input_cone [$bterm getNet] 0]
    if {$name eq "rst_n"} {
        foreach inst [$block getInsts] {
            if {[string match u_reset_sync.* [$inst getName]]} { lappend cells $inst }
        }
    }
    move_to $cells [pin_spot $bterm] west_strip
    incr inputs
}

# -----------------------------------------------------------------------------
# East edge: detector output
# -----------------------------------------------------------------------------

set outputs 0
foreach bterm [$block getBTerms] {
    if {![string match det_* [$bterm getName]]} continue
    move_to [output_chain [$bterm getNet]] [pin_spot $bterm] east_strip
    incr outputs
}

# -----------------------------------------------------------------------------
# South edge: scan and APB inputs
# -----------------------------------------------------------------------------

# Only the port buffer moves, so that the wire from the pin stays short. The
# macro's timing view holds a port's wire as a lumped pin load, which a long
# resistive net would make slower at the SoC's driver than in sign-off.
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(scan_in\[\d+\]|apb_(wdata|addr)\[\d+\]|apb_(sel|enable|write)|sector_gate)$} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend buffers $inst }
    }
    if {[llength $buffers]} {
        move_to $buffers [pin_spot $bterm] south_strip
        incr buffered
    }
}

puts "port cells: $inputs inputs and $outputs outputs, [dict size $::port_moved] cells at their pins, $buffered south inputs buffered at their pins"
