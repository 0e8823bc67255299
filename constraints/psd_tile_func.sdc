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

# Shuffle buses
set_input_delay  {*}$outside -max 300 [get_ports pred_survivor_*]
set_input_delay  {*}$outside -max 525 [get_ports pred_branch_*]
set_output_delay {*}$outside -max 675 [get_ports {survivor[*]}]
set_output_delay {*}$outside -max 450 [get_ports branch_*]

# Samples, flags, reset and run
set_input_delay  {*}$outside -max 650 $pipeline_in

# Static configuration
set_input_delay  {*}$outside -max 200 $static_in

# Corrected pair and history tail
set_output_delay {*}$outside -max 675 $tail_out

# Hold
set_input_delay  {*}$outside -min 0 [concat $trellis_in $pipeline_in $static_in]
set_output_delay {*}$outside -min 0 [concat $trellis_out $tail_out]
