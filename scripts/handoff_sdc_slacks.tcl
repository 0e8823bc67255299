# =============================================================================
# handoff_sdc_slacks.tcl
# Port slacks of the final top under one constraint set
# =============================================================================

foreach lef $::env(SLACK_LEFS) { read_lef $lef }

set corners $::env(SLACK_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(SLACK_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(SLACK_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(SLACK_SPEF_$corner)
}

# The clock stops at the spare flip-flops, as where the delivered constraints
# were written, so that the committed ones take the same reference registers
set_sense -type clock -stop_propagation [get_pins spare_*/CLK]

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# The loads that the constraints set on the outputs count only once the
# parasitics are read again
foreach corner $corners {
    read_spef -corner $corner $::env(SLACK_SPEF_$corner)
}

# -----------------------------------------------------------------------------
# Worst path from each input and to each output
# -----------------------------------------------------------------------------

set table [open $::env(SLACK_OUT) w]
foreach corner $corners {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk pclk}} continue
        set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set path [lindex [find_timing_paths $ends $port -path_delay $delay -scenes $corner -group_path_count 1] 0]
            set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
            puts $table "$corner\t$name\t$delay\t$slack"
        }
    }
}
close $table
puts [format "%s: worst setup %.2f ps, hold %.2f ps" [file tail $::env(SLACK_SDC)] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
