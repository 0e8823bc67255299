# =============================================================================
# psd_tile_func.sdc
# State tile constraints, function mode
# =============================================================================

# The libraries are in ps and fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift and the clock gate's test enable stay off in function mode
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set trellis_in  [get_ports {pred_survivor_* pred_branch_*}]
set trellis_out [get_ports {survivor[*] branch_*}]
set pipeline_in [get_ports {sample0[*] sample1[*] sample_live sample_first rst run}]
set static_in   [get_ports {scan_en state_digit[*] expected[*] start_phase[*] start_freq[*] start_gain[*] loop_shift[*] scan_in[*]}]
set tail_out    [get_ports {corrected0[*] corrected1[*] history_tail[*] scan_out[*]}]

# Shuffle buses, by bit group. Launch, top wire and capture add up to
# 775 ps. The shuffle report reads its wire budgets from this table.
#   group    bits     launch  wire  capture
set shuffle_budgets {
    metric   {0 9}    100     200   475
    loop     {10 43}  100     300   375
    history  {44 73}  100     425   250
    branch   {0 24}   325     200   250
}

foreach {group bits launch wire capture} $shuffle_budgets {
    set bus [expr {$group eq "branch" ? "branch" : "survivor"}]
    set inputs  {}
    set outputs {}
    for {set bit [lindex $bits 0]} {$bit <= [lindex $bits 1]} {incr bit} {
        lappend inputs  [get_ports "pred_${bus}_*\[$bit\]"]
        lappend outputs [get_ports "${bus}*\[$bit\]"]
    }
    set_input_delay  {*}$outside -max [expr {$launch + $wire}] [concat {*}$inputs]
    set_output_delay {*}$outside -max [expr {$wire + $capture}] [concat {*}$outputs]
}

# Samples, flags, reset and run
set_input_delay  {*}$outside -max 650 $pipeline_in

# Static configuration
set_input_delay  {*}$outside -max 200 $static_in

# Corrected pair and history tail
set_output_delay {*}$outside -max 675 $tail_out

# Hold
set_input_delay  {*}$outside -min 0 [concat $trellis_in $pipeline_in $static_in]
set_output_delay {*}$outside -min 0 [concat $trellis_out $tail_out]
