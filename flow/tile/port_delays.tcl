# =============================================================================
# port_delays.tcl
# Port budgets timed as sign-off times them, and input paths
# =============================================================================

# Sign-off times a port against the late clock arrival at the reference
# register for setup and the early one for hold, with no reconvergence
# credit, one corner at a time. This tool takes the early arrival for the
# capture of an output, which reads the port paths some 12 ps worse. The late
# port delays and the early output delays are therefore set as fixed offsets
# from the reference arrival, the slow corner's for late delays and the fast
# corner's for early ones, so that a repair is judged as sign-off will judge
# it. The constraint file itself is not changed. The caller names the corners
# in ::slow and ::fast.
#
# Early input delays keep their reference pin, which the timer resolves at
# each corner as sign-off does. A fixed offset from the fast corner's arrival
# reads every input's hold some 55 ps short at the slow corner, where the hold
# repair then pads input paths that meet hold at sign-off.

proc clock_arrival {pin clock corner side} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { error "no arrival of $clock at $pin" }
    expr {$side eq "max" ? $late : $early}
}

proc port_delay {command sign args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} { return [$command {*}$args] }
    if {$sign > 0 && [lsearch -exact $args -max] < 0} { return [$command {*}$args] }
    set pin   [lindex $args $at+1]
    set args  [lreplace $args $at $at+1]
    set clock [get_name [get_clocks [lindex $args [lsearch -exact $args -clock]+1]]]
    foreach side {max min} {
        set index [lsearch -exact $args -$side]
        if {$index < 0} continue
        set corner [expr {$side eq "max" ? $::slow : $::fast}]
        set value  [lindex $args $index+1]
        lset args $index+1 [expr {$value + $sign * [clock_arrival $pin $clock $corner $side]}]
    }
    $command {*}$args
}

proc read_port_budgets {sdc} {
    rename ::set_input_delay  ::sdc_set_input_delay
    rename ::set_output_delay ::sdc_set_output_delay
    proc ::set_input_delay  {args} { port_delay sdc_set_input_delay  +1 {*}$args }
    proc ::set_output_delay {args} { port_delay sdc_set_output_delay -1 {*}$args }

    set ::clock_tree_built 1
    read_sdc $sdc

    rename ::set_input_delay  {}
    rename ::set_output_delay {}
    rename ::sdc_set_input_delay  ::set_input_delay
    rename ::sdc_set_output_delay ::set_output_delay
}

# Cells and nets from an input port to its first register, and that register's D
proc input_chain {port} {
    set cells {}
    set net   [get_nets -of_objects [get_ports $port]]
    set nets  [list $net]
    while 1 {
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {[llength $loads] != 1} { error "input $port fans out before its register" }
        set inst [get_cells -of_objects $loads]
        if {[string match SDFH* [get_property $inst ref_name]]} { return [list $cells $nets $loads] }
        lappend cells $inst
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
        lappend nets $net
    }
}
