# =============================================================================
# report_power.tcl
# Power of the top's own cells at TT, by group
# =============================================================================

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages are extracted, earlier ones estimated
if {[string match {[56]_*} [file rootname [file tail $::env(POWER_DB)]]]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(POWER_OUT).spef
    read_spef $::env(POWER_OUT).spef
    file delete $::env(POWER_OUT).spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

unset -nocomplain ::env(PSD_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Activity of the workload
# -----------------------------------------------------------------------------

# The file holds each pin's transitions a second and share of time high,
# keyed by its name in the run's layout. Pins that the flow named anew since
# then take their activity from their inputs, and are listed as unannotated.
set handle [open $::env(POWER_ACTIVITY)]
set activity [dict create]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $handle
if {![dict size $activity]} { error "no activity in $::env(POWER_ACTIVITY)" }

set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
proc annotate {option object} {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {![dict exists $::activity $name]} return
    lassign [dict get $::activity $name] density duty
    set_power_activity $option $object -activity [expr {$density * $::period}] -duty $duty -clock clk
}
foreach port [get_ports *] { if {[get_property $port direction] eq "input"} { annotate -input_ports $port } }
foreach pin [get_pins -hierarchical *] { annotate -pins $pin }

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

proc group_of {name master} {
    switch -glob -- $name {
        spare_*    { return spares }
        clkbuf*    { return clock_tree }
        hold*      { return hold_buffers }
        rebuffer*  { return repeaters }
    }
    if {[regexp {^(SDF|DFF|ICG)} $master]} { return registers }
    if {[regexp {^(BUF|INV|CKINV)} $master]} { return other_buffers }
    return other_logic
}

set corner [sta::cmd_scene]
set table [open $::env(POWER_OUT).tsv w]
set left [open $::env(POWER_OUT).unannotated w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums [dict create]
set counts [dict create]
set unannotated [dict create]
foreach group {clock_tree hold_buffers other_buffers other_logic registers repeaters spares} {
    dict set sums $group {0.0 0.0 0.0 0.0}
    dict set counts $group 0
    dict set unannotated $group 0
}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[get_property $inst is_macro] || [$inst liberty_cell] eq "NULL"} continue
    set name [get_full_name $inst]
    set group [group_of $name $cell]
    set power [sta::instance_power $inst $corner]
    puts $table [join [list $name $cell $group {*}$power] \t]
    dict incr counts $group
    dict set sums $group [lmap sum [dict get $sums $group] value $power { expr {$sum + $value} }]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            puts $left [get_full_name $pin]
            dict incr unannotated $group
        }
    }
}
close $table
close $left

set total {0.0 0.0 0.0 0.0}
foreach group [lsort [dict keys $sums]] {
    set values [dict get $sums $group]
    set total [lmap a $total b $values { expr {$a + $b} }]
    puts [format "power %-14s %6d cells, internal %6.3f, switching %6.3f, leakage %6.3f, total %6.3f mW, %5d pins unannotated" \
        $group [dict get $counts $group] {*}[lmap v $values { expr {$v * 1e3} }] [dict get $unannotated $group]]
}
puts [format "power %-14s %6d cells, internal %6.3f, switching %6.3f, leakage %6.3f, total %6.3f mW" \
    own [tcl::mathop::+ {*}[dict values $counts]] {*}[lmap v $total { expr {$v * 1e3} }]]
