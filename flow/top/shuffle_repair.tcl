# =============================================================================
# shuffle_repair.tcl
# Stronger repeaters on shuffle nets over their wire budget
# =============================================================================

# Each tile-to-tile net is timed from the source tile's pin to the
# successor's pin on the extracted routes. Where it takes more than its
# group's wire budget, from the tile's table, less a margin for the wires
# inside the two tiles, every repeater on its way is sized up two steps, and
# the nets are timed again. The shuffle report measures the same wires at
# sign-off.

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

# Repeater sizes, weakest first
set ladders {
    BUF {BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
    INV {INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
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

# Size up, time again, at most four rounds
for {set round 1} {$round <= 4} {incr round} {
    set over {}
    foreach connection $connections {
        lassign $connection source output sink input bound
        set delay [pin_delay "$source/$output" "$sink/$input"]
        if {$delay > $bound} { lappend over [list $connection $delay] }
    }
    puts "shuffle repair round $round: [llength $over] of [llength $connections] connections over their bound"
    if {![llength $over]} break

    set sized [dict create]
    foreach item $over {
        lassign $item connection delay
        lassign $connection source output sink input bound
        set net [[$block findInst $source] findITerm $output]
        set path [repeaters_to [$net getNet] $sink $input]
        puts [format "  %s/%s to %s/%s: %.1f ps, bound %.0f, %d repeaters" \
                  $source $output $sink $input $delay $bound [llength $path]]
        foreach inst $path {
            if {[dict exists $sized [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            regexp {^((BUF|INV)x[0-9a-z]+)(_.*)$} $master -> size kind flavor
            set ladder [dict get $ladders $kind]
            set step [lsearch -exact $ladder $size]
            set next [lindex $ladder [expr {min($step + 2, [llength $ladder] - 1)}]]
            if {$step < 0} { set next [lindex $ladder 2] }
            if {$next eq $size} continue
            replace_cell [$inst getName] "$next$flavor"
            dict set sized [$inst getName] 1
        }
    }
    puts "shuffle repair round $round: [dict size $sized] repeaters sized up"
    if {![dict size $sized]} break
}
