# =============================================================================
# port_cells.tcl
# Port registers and drivers beside their pins
# =============================================================================

# The registered ports have 100 ps (outputs) or 125 ps (inputs) of the cycle in
# the tile, which leaves no room for a wire across it. Global placement pulls
# these registers towards the logic that they feed or that feeds them, so they
# are moved to their pins here and the detailed placer finds their sites.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set row   [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]

proc ::port_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ::port_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc ::port_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    $iterm getNet
}

proc ::port_is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc ::port_resize {inst master} {
    set twin [[ord::get_db] findMaster $master]
    if {$twin eq "NULL"} { error "no cell $master" }
    $inst swapMaster $twin
}

# Site inside the core nearest to the pin
proc ::port_spot {bterm} {
    set core $::port_core
    set box  [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - 2 * $::port_row_height))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $::port_row_height))}]
    list $x $y
}

proc ::port_move {insts spot} {
    foreach inst $insts {
        $inst setLocation {*}$spot
        $inst setPlacementStatus PLACED
    }
}

set ::port_core $core
set ::port_row_height $row_height

# -----------------------------------------------------------------------------
# Registered outputs
# -----------------------------------------------------------------------------

# Each output leaves a scan flip-flop through inverters, since the flip-flop
# has only QN, and the port buffer. The flip-flop gets its strongest size, and
# the port an inverter of its own wherever the one after the flip-flop also
# feeds the tile's logic, so that the port buffer shares no load.
set moved 0
set split 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(survivor|corrected0|corrected1|history_tail)\[} $name]} continue

    # Buffers and inverters back to the flip-flop, the port's own first
    set chain [list [[port_driver [$bterm getNet]] getInst]]
    while {![port_is_register [lindex $chain end]]} {
        set inst [lindex $chain end]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [llength $chain] > 6} {
            error "output $name is not driven by a flip-flop through buffers and inverters"
        }
        lappend chain [[port_driver [port_pin_net $inst A]] getInst]
    }
    set buffer   [lindex $chain 0]
    set register [lindex $chain end]
    set inverts  [llength [lsearch -all -regexp [lmap inst $chain { [$inst getMaster] getName }] {^INV}]]
    if {![string match BUF* [[$buffer getMaster] getName]] || $inverts % 2 == 0} {
        error "output $name does not leave QN through inverters and a port buffer"
    }

    port_resize $buffer   BUFx12f_ASAP7_75t_SL
    port_resize $register SDFHx4_ASAP7_75t_SL

    if {[llength $chain] == 3 && [llength [port_loads [port_pin_net [lindex $chain 1] Y]]] == 1} {
        set inverter [lindex $chain 1]
        port_resize $inverter INVx4_ASAP7_75t_SL
    } else {
        set base     [string map {[ _ ] {}} $name]
        set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_SL] ${base}_driver]
        set port_net [odb::dbNet_create $block ${base}_driven]
        [$inverter findITerm A] connect [port_pin_net $register QN]
        [$inverter findITerm Y] connect $port_net
        set old_net [port_pin_net $buffer A]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $port_net
        incr split

        # Inverters left without a load go
        while {[llength [port_loads $old_net]] == 0 && [llength [$old_net getBTerms]] == 0} {
            set inst [[port_driver $old_net] getInst]
            if {[port_is_register $inst]} break
            set next [port_pin_net $inst A]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old_net
            set old_net $next
        }
    }

    # The survivor registers stay with the update logic that loads them
    set cells [list $buffer $inverter]
    if {![string match survivor* $name]} { lappend cells $register }
    port_move $cells [port_spot $bterm]
    incr moved
}
puts "Port cells: $moved registered outputs at their pins, $split with an inverter of their own"

# -----------------------------------------------------------------------------
# Registered inputs
# -----------------------------------------------------------------------------

# Samples, flags, reset and run pass the input buffer and at most the reset
# gate before their first register. That register is LVT and kept so, because
# an RVT scan flip-flop needs some 14 ps more setup time at SS than the input's
# share can give. Its size and the cells ahead of it are chosen after the tree.
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(sample0\[|sample1\[|sample_live$|sample_first$|rst$|run$)} $name]} continue

    set buffer [[lindex [port_loads [$bterm getNet]] 0] getInst]
    set cells  [list $buffer]
    foreach load [port_loads [port_pin_net $buffer Y]] {
        set inst [$load getInst]
        lappend cells $inst
        if {[port_is_register $inst]} continue
        foreach next [port_loads [port_pin_net $inst Y]] {
            if {![port_is_register [$next getInst]]} { error "input $name reaches [[$next getInst] getName] before a register" }
            lappend cells [$next getInst]
        }
    }
    foreach inst $cells {
        if {![port_is_register $inst]} continue
        port_resize $inst [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_L]
        $inst setDoNotTouch 1
    }
    port_move $cells [port_spot $bterm]
    incr moved
}
puts "Port cells: $moved registered inputs at their pins"
