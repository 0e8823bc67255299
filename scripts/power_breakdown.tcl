# =============================================================================
# power_breakdown.tcl
# Clock share of every flip-flop's internal power
# =============================================================================

# The session repeats sign-off's power run on its own inputs, then writes
# every instance's power and, for flip-flops, the internal power again with
# the data pins still.
foreach lib $::env(BREAKDOWN_LIBS) { read_liberty $lib }
read_db $::env(BREAKDOWN_DB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BREAKDOWN_SPEF)] 1]
read_spef $::env(BREAKDOWN_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(BREAKDOWN_PORTS)
# The activity file keeps its table in sign-off's namespace
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)

# Workload as sign-off ran it
set scene [sta::cmd_scene]
set flops {}
set power_full [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    dict set power_full $name [sta::instance_power $inst $scene]
    if {[regexp {^(ASYNC_DFF|DFF|SDF)} $cell]} { lappend flops $inst; set flop($name) 1 }
}

# Data pins still
# Only the toggle rate is cleared. The duty is kept, so that the clock pin's
# state-dependent tables weigh the same states as in the full run. Every duty
# is read before the first change, because each change makes the next read
# propagate the activities again.
set duties {}
foreach inst $flops {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin lib_pin_name] in {D SI SE Q QN}} {
            lappend duties $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $duties { sta::set_power_pin_activity $pin 0 $duty }

set table [open $::env(BREAKDOWN_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set clock ""
    if {[info exists flop($name)]} {
        set clock [lindex [sta::instance_power $inst $scene] 0]
    }
    puts $table [join [list $name [get_property $inst ref_name] {*}[dict get $power_full $name] $clock] \t]
}
close $table
puts "power breakdown: [llength $flops] flip-flops, [expr {[llength $duties] / 2}] data pins stilled"
