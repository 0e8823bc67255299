# =============================================================================
# metal_paths.tcl
# Slack of the paths through a metal ECO's nets
# =============================================================================

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_OUT).spef
read_spef $::env(REPORT_OUT).spef
file delete $::env(REPORT_OUT).spef

unset -nocomplain ::env(PSD_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# Tie nets carry constants, and a net left without pins carries nothing
set nets {}
set changed [open $::env(METAL_CHANGED)]
while {[gets $changed line] >= 0} {
    set name [lindex $line 1]
    if {$name eq "" || [regexp {^spare_.+_(low|high)$} $name]} continue
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    lappend nets $name
}
close $changed
if {![llength $nets]} { error "metal paths: no changed signal net in $::env(METAL_CHANGED)" }

# -----------------------------------------------------------------------------
# Worst path through each
# -----------------------------------------------------------------------------

set side [expr {$::env(REPORT_CHECK) eq "setup" ? "max" : "min"}]
set out [open $::env(REPORT_OUT).txt w]
foreach name $nets {
    set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
        set line [format "%-6s %-4s %-36s unconstrained" $::env(REPORT_CHECK) $::env(REPORT_CORNER) $name]
    } else {
        set line [format "%-6s %-4s %-36s slack %7.1f ps  from %s  to %s" $::env(REPORT_CHECK) $::env(REPORT_CORNER) \
            $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts "metal_paths: $line"
    puts $out $line
    report_checks -through [get_nets $name] -path_delay $side -fields {slew cap} -digits 1 >> $::env(REPORT_OUT).rpt
}
close $out
