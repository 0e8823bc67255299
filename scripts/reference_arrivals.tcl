# =============================================================================
# reference_arrivals.tcl
# Early and late clock arrivals at sign-off's reference registers
# =============================================================================

foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_db $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)

# The applied constraints are written in ns
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $::env(ARRIVAL_SDC)

# -----------------------------------------------------------------------------
# Reference pins of the port delays
# -----------------------------------------------------------------------------

set references {}
set sdc [open $::env(ARRIVAL_SDC)]
foreach line [split [read $sdc] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} \
             $line -> direction clock pin]} {
        dict set references $clock $pin 1
    }
}
close $sdc
if {![dict size $references]} {
    puts "FAIL: no port delay with a reference pin in $::env(ARRIVAL_SDC)"
    exit 1
}

# -----------------------------------------------------------------------------
# Arrivals of the rising clock edge
# -----------------------------------------------------------------------------

set table [open $::env(ARRIVAL_OUT) w]
dict for {clock pins} $references {
    foreach name [dict keys $pins] {
        set vertex [lindex [[get_pins $name] vertices] 0]
        set times {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL" || $path eq ""} {
                puts "FAIL: no $side arrival of $clock at $name"
                exit 1
            }
            lappend times [format %.3f [expr {[$path arrival] * 1e12}]]
        }
        puts $table [join [concat $clock $name $times] \t]
        puts "$clock at $name: early [lindex $times 0] ps, late [lindex $times 1] ps"
    }
}
close $table
