# =============================================================================
# shuffle_repair.tcl
# Stronger repeaters on shuffle nets over their wire budget
# =============================================================================

# Each tile-to-tile net is timed from the source tile's pin to the
# successor's pin on the extracted routes. Where it takes more than its
# bound, every repeater on its way is sized up two steps, and the nets are
# timed again. The shuffle report measures the same wires at sign-off.

source [file join [file dirname [info script]] shuffle_budgets.tcl]

# Repeater sizes, weakest first
set ladders {
    BUF {BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
    INV {INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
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
