# =============================================================================
# eco.tcl
# Recovery, shuffle and hold repair on the extracted top
# =============================================================================

# Cells that the repairs left faster than their paths need go back to slower
# thresholds first. Hold at the fast corner ends a few ps over zero on the
# extracted routes, under the flow's margin, and a few shuffle nets can take
# more than their wire budget. Both are repaired on extracted parasitics, and
# the nets that the repairs touch are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# Extracted parasitics reach the timer through a SPEF
proc extract_for_timing {} {
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
}

remove_fillers
global_route -start_incremental
extract_for_timing

set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PSD_FLOW_DIR)/flow_constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Cells before the repair, by footprint and place. A cell's twin of another
# threshold has the same outline and pins, so a swap between them keeps the
# cell's wires.
proc footprint {inst} {
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} name
    list $name {*}[$inst getLocation]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [footprint $inst]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PSD_FLOW_DIR)/recover.tcl
source $::env(PSD_FLOW_DIR)/shuffle_repair.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# Nets of added, resized or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [footprint $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_for_timing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
