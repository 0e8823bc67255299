# =============================================================================
# pins.tcl
# Port sides of the top level
# =============================================================================

set block [ord::get_db_block]

proc ports_named {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    return $names
}

set west_ports  [ports_named {clk rst_n adc_*}]
set east_ports  [ports_named {det_*}]
set south_ports [ports_named {pclk presetn apb_* sector_gate scan_*}]

set_io_pin_constraint -region left:*   -pin_names $west_ports
set_io_pin_constraint -region right:*  -pin_names $east_ports
set_io_pin_constraint -region bottom:* -pin_names $south_ports

set placed [llength [concat $west_ports $east_ports $south_ports]]
set all [llength [ports_named *]]
if {$placed != $all} { error "pins: $placed of $all ports have a side" }
