# =============================================================================
# level_netlist.tcl
# Netlist and parasitics of a saved layout step
# =============================================================================

# Placed steps have no extracted parasitics, so the wires are estimated from
# where the cells stand. A routed step keeps its own SPEF and needs only the
# netlist.
foreach lib $::env(LEVEL_LIBS) { read_liberty $lib }
read_db $::env(LEVEL_DB)

# A net that bears the name of a port it does not join would be renamed in
# the netlist alone, and its parasitics lost, so both files get a new name
set block [ord::get_db_block]
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        $net rename "[regsub -all {[][]} [$net getName] _]inner"
    }
}

write_verilog $::env(LEVEL_OUT).v

if {$::env(LEVEL_ESTIMATE)} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(LEVEL_OUT).spef
}
puts "level netlist: $::env(LEVEL_OUT).v"
