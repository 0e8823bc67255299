# =============================================================================
# flat_timing.tcl
# Flat timing of the top over its tiles, one corner
# =============================================================================

set out $::env(FLAT_OUT)
set map $::env(FLAT_MAP)
file mkdir $out

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design psd_top

set tree $::env(FLAT_TOP_TREE)
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(FLAT_SDC)

# The top's constraints name the tiles' static pins as path ends, which they
# are not once the tiles are flat. The same exception is given through them.
set static_sources [get_cells {u_target.level* u_control.loop_shift* u_control.start_*}]
set static_pins    [get_pins {u_tile_*/expected* u_tile_*/start_* u_tile_*/loop_shift*}]
set_multicycle_path 2 -setup -from $static_sources -through $static_pins
set_multicycle_path 1 -hold  -from $static_sources -through $static_pins

read_spef $::env(FLAT_TOP_SPEF)
for {set state 0} {$state < 16} {incr state} {
    read_spef -path [format u_tile_%02d $state] $::env(FLAT_TILE_SPEF)
}

# Before the top has a tree its clocks stay ideal for the paths and the
# shuffle wires, and the skew is taken from the tiles' own trees alone.
if {$tree} { set_propagated_clock [all_clocks] }

# -----------------------------------------------------------------------------
# Paths across the tile boundary
# -----------------------------------------------------------------------------

set classes [dict create \
    survivor [get_pins u_tile_*/survivor*] \
    branch   [get_pins u_tile_*/branch_*] \
    other    [get_pins {u_tile_*/corrected* u_tile_*/history_tail* u_tile_*/sample* u_tile_*/rst u_tile_*/run
                        u_tile_*/expected* u_tile_*/start_* u_tile_*/loop_shift*}]]

set report [open $out/crossing.tsv w]
puts $report "class\tcheck\tslack\tfailing\tstartpoint\tendpoint"
foreach {name pins} $classes {
    foreach {check delay} {setup max hold min} {
        set worst ""
        set start ""
        set end ""
        foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set start [get_full_name [get_property $path_end startpoint]]
                set end   [get_full_name [get_property $path_end endpoint]]
            }
        }
        set failing [llength [find_timing_paths -through $pins -path_delay $delay -slack_max 0 \
                                  -group_path_count 100000 -endpoint_path_count 1]]
        if {$worst eq ""} { set worst none }
        puts $report "$name\t$check\t$worst\t$failing\t$start\t$end"
        report_checks -through $pins -path_delay $delay -group_path_count 2 -fields {slew cap} -digits 1 \
            > $out/paths_${name}_$check.rpt
    }
}
close $report

# -----------------------------------------------------------------------------
# Shuffle wires, from the source tile's driver to the successor's first cell
# -----------------------------------------------------------------------------

if {$::env(FLAT_SHUFFLE)} {
    proc arrivals {name} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { return {} }
        return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    }
    set report [open $out/shuffle.tsv w]
    puts $report "bus\tsource\tport\tsink\tsink_port\tdelay"
    foreach line [lrange [read_lines $map/shuffle_pins.tsv] 1 end] {
        lassign [split $line "\t"] bus source port driver sink sink_port load inverts
        set from [arrivals $driver]
        set to   [arrivals $load]
        set delay none
        if {[llength $from] == 2 && [llength $to] == 2} {
            if {$inverts} { set from [lreverse $from] }
            set delay [expr {max([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
        }
        puts $report "$bus\t$source\t$port\t$sink\t$sink_port\t$delay"
    }
    close $report
}

# -----------------------------------------------------------------------------
# Clock arrival at the recursion registers
# -----------------------------------------------------------------------------

# Without the top's tree, each arrival counts from the tile's clock entry, as
# if the top's tree met every tile at the same time with a clean edge.
set entry_arrival [dict create]
if {!$tree} {
    set_propagated_clock [all_clocks]
    set_assigned_transition 20 [get_pins [read_lines $map/clock_entry.txt]]
    foreach name [read_lines $map/clock_entry.txt] {
        set tile [lindex [split $name /] 0]
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![dict exists $entry_arrival $tile] || $arrival < [dict get $entry_arrival $tile]} {
            dict set entry_arrival $tile $arrival
        }
    }
}

set report [open $out/clock_arrival.tsv w]
puts $report "tile\tregister\tarrival"
foreach name [read_lines $map/recursion_registers.txt] {
    set tile [lindex [split $name /] 0]
    set pin [get_pins -quiet $name]
    set arrival none
    if {[llength $pin] == 1} {
        set arrival [get_property $pin arrival_max_rise]
        if {[dict exists $entry_arrival $tile]} { set arrival [expr {$arrival - [dict get $entry_arrival $tile]}] }
    }
    puts $report "$tile\t$name\t$arrival"
}
close $report

report_tns > $out/summary.rpt
report_wns >> $out/summary.rpt
report_worst_slack -min >> $out/summary.rpt
puts "flat timing written to $out"
