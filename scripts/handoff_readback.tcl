# =============================================================================
# handoff_readback.tcl
# Read-back of the hand-off views in the router
# =============================================================================

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}

foreach lef $::env(READ_LEFS) { read_lef $lef }
foreach lib $::env(READ_LIBS) { read_liberty $lib }
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_DESIGN)

set corner $::env(READ_CORNER)
set block  [ord::get_db_block]
puts "$::env(READ_DESIGN) at $corner: [llength [$block getInsts]] instances linked"

# -----------------------------------------------------------------------------
# Macro: placed copies, abstract and Liberty pins
# -----------------------------------------------------------------------------

if {[info exists ::env(READ_MACRO)]} {
    set macro $::env(READ_MACRO)

    # Placed copies
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro} { lappend copies $inst }
    }
    if {[llength $copies] != $::env(READ_COPIES)} {
        fault "$macro is placed [llength $copies] times in $::env(READ_DESIGN), expected $::env(READ_COPIES)"
    }

    # Outline
    set master [[ord::get_db] findMaster $macro]
    set units  [[ord::get_db_tech] getDbUnitsPerMicron]
    set size   [format "%.3f %.3f" [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    if {$size ne $::env(READ_SIZE)} {
        fault "$macro measures $size um in its LEF, expected $::env(READ_SIZE)"
    }

    # Every pin that the netlist connects has a LEF pin with shapes and a
    # Liberty pin of the same direction
    set lib_cell [lindex [get_lib_cells */$macro] 0]
    if {$lib_cell eq ""} {
        fault "no Liberty cell $macro"
    }
    set connected {}
    foreach inst $copies {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set connected [[$iterm getMTerm] getName] 1
            }
        }
    }
    set checked 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set shapes 0
        foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
        if {$shapes == 0} {
            fault "LEF pin $name of $macro has no shape"
        }
        if {$lib_cell ne ""} {
            set lib_pin [get_lib_pins -quiet [get_full_name $lib_cell]/$name]
            if {$lib_pin eq ""} {
                fault "LEF pin $name of $macro is not in the Liberty cell"
            } elseif {[string tolower [$mterm getIoType]] ne [get_property $lib_pin direction]} {
                fault "$name of $macro is [$mterm getIoType] in the LEF, [get_property $lib_pin direction] in the Liberty"
            }
        }
        dict unset connected $name
        incr checked
    }
    # A wrapper's ports are the macro's own, so each must have a LEF pin
    if {[info exists ::env(READ_WRAPPED)]} {
        foreach bterm [$block getBTerms] {
            if {[$master findMTerm [$bterm getName]] eq "NULL"} { dict set connected [$bterm getName] 1 }
        }
    }
    if {[dict size $connected]} {
        fault "the netlist connects pins of $macro that its LEF lacks: [dict keys $connected]"
    }
    if {$lib_cell ne ""} {
        set lib_count [llength [get_lib_pins -quiet [get_full_name $lib_cell]/*]]
        if {$lib_count != $checked} {
            fault "$macro has $checked signal pins in its LEF and $lib_count in its Liberty"
        }
    }

    # Supply pins on their layers
    foreach {net layers} $::env(READ_SUPPLY) {
        set mterm [$master findMTerm $net]
        set found {}
        if {$mterm ne "NULL"} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend found [[$box getTechLayer] getName] }
            }
        }
        foreach layer [split $layers ,] {
            if {$layer ni $found} { fault "$macro has no $net pin on $layer" }
        }
    }

    # Obstructions over every routing layer up to the macro's top one
    set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    foreach layer [split $::env(READ_OBS) ,] {
        if {$layer ni $blocked} { fault "$macro has no obstruction on $layer" }
    }

    puts "$macro at $corner: [llength $copies] placed, $size um, $checked signal pins in LEF and Liberty,\
          obstructions on [join $blocked { }]"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A driver without parasitics passes only where its net has no load, as at an
# unused adder output or an unread input port
if {[info exists ::env(READ_SPEF)]} {
    read_spef $::env(READ_SPEF)
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set bare 0
    set loaded {}
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        incr bare
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $name
        }
    }
    if {![regexp {Found 0 partially unannotated} $report]} {
        fault "partly annotated drivers after reading $::env(READ_SPEF)"
    }
    if {[llength $loaded]} {
        fault "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 9]"
    }
    puts "$::env(READ_DESIGN) at $corner: parasitics read, $bare drivers without load or parasitics"
}

# -----------------------------------------------------------------------------
# Constraints of the level
# -----------------------------------------------------------------------------

# A delivered SDC may source files of its own folder alone, so that nothing
# of the sign-off installation can stand in for a missing constraint
if {[info exists ::env(READ_LEVEL_SDC)]} {
    set folder [file normalize [file dirname $::env(READ_LEVEL_SDC)]]
    rename ::source ::folder_source
    proc ::source {args} {
        set path [file normalize [lindex $args end]]
        if {[string first "$::folder/" $path] != 0} {
            error "source $path: outside $::folder"
        }
        uplevel 1 [list ::folder_source {*}$args]
    }

    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(READ_LEVEL_SDC)} message]} {
        fault "[file tail $::env(READ_LEVEL_SDC)] not read: $message"
        puts "FAIL: $::env(READ_DESIGN) at $corner, [llength $faults] faults"
        exit 1
    }
    rename ::source {}
    rename ::folder_source ::source
    set_propagated_clock [all_clocks]
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    if {$setup > 1e-6 || $hold > 1e-6} {
        fault "no timed path under [file tail $::env(READ_LEVEL_SDC)]"
    }
    puts [format "%s at %s: %s read, worst setup slack %.1f ps, hold %.1f ps" $::env(READ_DESIGN) $corner \
          [file tail $::env(READ_LEVEL_SDC)] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

# -----------------------------------------------------------------------------
# Port timing through the macro's Liberty view
# -----------------------------------------------------------------------------

# The arc of a port as the path uses it: the setup or hold time at an input,
# the clock-to-output delay at an output
proc port_arc {port ends delay} {
    set pin "u_macro/[get_full_name $port]"
    with_output_to_variable report { report_checks $ends $port -path_delay $delay -digits 2 }
    if {$ends eq "-from"} {
        regexp {([-\d.]+)\s+[-\d.]+\s+library (setup|hold) time} $report -> value
    } else {
        set name [string map {[ {\[} ] {\]}} $pin]
        regexp "(\[-.0-9\]+)\\s+\[-.0-9\]+ \[v^\] $name " $report -> value
    }
    expr {[info exists value] ? $value : "none"}
}

if {[info exists ::env(READ_SDC)]} {
    read_sdc $::env(READ_SDC)
    set table [open $::env(READ_SLACKS) w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $::env(READ_UNTIMED)} continue
        set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set path [lindex [find_timing_paths $ends $port -path_delay $delay -group_path_count 1] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
            set arc ""
            if {$path ne "" && $name in $::env(READ_ARCS)} {
                set arc [port_arc $port $ends $delay]
            }
            puts $table "$name\t$delay\t$slack\t$arc"
        }
    }
    close $table
    puts "$::env(READ_DESIGN) at $corner: port slacks in $::env(READ_SLACKS)"
}

if {[llength $faults]} {
    puts "FAIL: $::env(READ_DESIGN) at $corner, [llength $faults] faults"
    exit 1
}
puts "PASS: $::env(READ_DESIGN) at $corner, views read and linked"
