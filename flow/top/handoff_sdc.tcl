# =============================================================================
# handoff_sdc.tcl
# Constraints of one mode as applied to the final top
# =============================================================================

foreach lef $::env(SDC_LEFS) { read_lef $lef }

# The three corners are loaded together, so that each port budget is
# referenced to the one register nearest its clock's mean arrival at every
# corner
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(SDC_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(SDC_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(SDC_SPEF_$corner)
}

# -----------------------------------------------------------------------------
# Exceptions as the constraints state them
# -----------------------------------------------------------------------------

# Each exception is listed in the order it runs, with the names of the objects
# it starts and ends at, so that its written form can be matched to the
# reason above it in the constraints
set exceptions [open $::env(SDC_EXCEPTIONS) w]

proc object_names {objects} {
    lmap object $objects {
        if {[catch {get_full_name $object} name]} { set name [get_name $object] }
        set name
    }
}

proc note_exception {exceptions command operation} {
    set words [lrange $command 1 end]
    set flags {}
    set from {}
    set to {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -from    { set from [object_names [lindex $words [incr index]]] }
            -to      { set to   [object_names [lindex $words [incr index]]] }
            -setup   -
            -hold    { lappend flags $word }
        }
    }
    puts $exceptions [join [list [lindex $command 0] [join $flags " "] [join $from " "] [join $to " "]] \t]
}

foreach command {set_multicycle_path set_false_path set_max_delay set_min_delay} {
    trace add execution $command enter [list note_exception $exceptions]
}

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# A spare flip-flop never serves as a reference register, since a metal-only
# change may take it off the tree. The clock stops at the spares' clock pins
# while the constraints are applied, so that the mean arrival and the choice
# count the functional registers alone. The writer keeps these stops, and the
# assembly takes them out again.
set spares [get_pins -quiet spare_*/CLK]
if {![llength $spares]} { error "no spare flip-flop in $::env(SDC_DB)" }
set_sense -type clock -stop_propagation $spares

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
close $exceptions

write_sdc $::env(SDC_OUT)
