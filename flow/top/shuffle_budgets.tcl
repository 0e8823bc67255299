# =============================================================================
# shuffle_budgets.tcl
# Shuffle connections with their wire bounds
# =============================================================================

# Each tile-to-tile connection runs from the source tile's pin to the
# successor's pin, and is bound by its group's wire budget from the tile's
# table, less a margin for the wires inside the two tiles.

set inside_margin 10

# Budget table of the tile's constraints
set handle [open $::env(PSD_BUDGET_SDC)]
set table {}
set inside 0
foreach line [split [read $handle] "\n"] {
    if {[string match "set shuffle_budgets \{*" $line]} {
        set inside 1
    } elseif {$inside && [string trim $line] eq "\}"} {
        set inside 0
    } elseif {$inside} {
        append table $line "\n"
    }
}
close $handle
if {[llength $table] == 0 || [llength $table] % 5} {
    error "no shuffle_budgets table in $::env(PSD_BUDGET_SDC)"
}

proc repeater_kind {master} {
    if {[regexp {^(BUF|INV)x} $master -> kind]} { return $kind }
    return ""
}

# Repeaters from a driver's net to one sink pin of a successor tile
proc repeaters_to {net sink_inst sink_pin} {
    set queue [list [list $net {}]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net path
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getName] eq $sink_inst && [[$iterm getMTerm] getName] eq $sink_pin} {
                return $path
            }
            if {[repeater_kind [[$inst getMaster] getName]] ne ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [concat $path [list $inst]]]
                    }
                }
            }
        }
    }
    return ""
}

proc pin_delay {from to} {
    set source [get_pins $from]
    set sink [get_pins $to]
    set rise [get_property $source arrival_max_rise]
    set fall [get_property $source arrival_max_fall]
    set delays {}
    foreach sink_arrival [list [get_property $sink arrival_max_rise] [get_property $sink arrival_max_fall]] {
        lappend delays [expr {$sink_arrival - min($rise, $fall)}]
    }
    return [tcl::mathfunc::max {*}$delays]
}

# Every shuffle connection with its bound
set block [ord::get_db_block]
set connections {}
foreach {group bits launch wire capture} $table {
    set bus [expr {$group eq "branch" ? "branch" : "survivor"}]
    for {set state 0} {$state < 16} {incr state} {
        set source [format u_tile_%02d $state]
        for {set digit 0} {$digit < 4} {incr digit} {
            set sink [format u_tile_%02d [expr {4 * ($state & 3) + $digit}]]
            set slot [expr {$state >> 2}]
            set output [expr {$bus eq "branch" ? "branch_$digit" : "survivor"}]
            for {set bit [lindex $bits 0]} {$bit <= [lindex $bits 1]} {incr bit} {
                lappend connections [list $source "$output\[$bit\]" $sink "pred_${bus}_$slot\[$bit\]" \
                                         [expr {$wire - $inside_margin}]]
            }
        }
    }
}
