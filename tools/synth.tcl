# =============================================================================
# synth.tcl
# Synthesis of a hardened block with gatesyn
# =============================================================================

set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries and wires
# -----------------------------------------------------------------------------

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)
set_tie_cells -low $::env(SYNTH_TIE_LOW) -high $::env(SYNTH_TIE_HIGH)
set_layout_estimate -figures $::env(SYNTH_FIGURES)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

set sources {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list

read_rtl -top $top -ignore_assertions {*}$sources

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers keep the names, count and polarity of the RTL, so that the
# equivalence check and the sign-off structure check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Metal revision
# -----------------------------------------------------------------------------

# Both tie cells of every revision bit stay, so that a metal change alone can
# move a bit to the other cell. Without this the cells that nothing reads are
# removed, and the read nets lose their names.
if {[lsearch -glob $sources */psd_revision.sv] >= 0} {
    set revision_cells [get_cells -quiet {*u_revision.g_bit[*].u_*}]
    if {[llength $revision_cells] != 8} {
        error "expected 8 tie cells of the metal revision, found [llength $revision_cells]"
    }
    set_dont_touch $revision_cells
    set_dont_touch [get_nets {*u_revision.g_bit[*].*}]
}

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the clock at the registers, as after the tree, so
# the estimate is told of no latency ahead of them.
set_clock_latency 0 [all_clocks]

# Power is weighed on the bench's activity, and clock gating is left to the
# RTL's own gates
if {$::env(SYNTH_POWER) > 0} {
    read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) -clock clk $::env(SYNTH_ACTIVITY)
    set_clock_gating -off
    synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -power $::env(SYNTH_POWER)
} else {
    synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist $out/$top.v
report_results -power > $out/results.rpt
report_cell_usage     > $out/cells.rpt
report_design_area    > $out/area.rpt
report_estimate       > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns            > $out/wns.rpt
report_tns            > $out/tns.rpt
