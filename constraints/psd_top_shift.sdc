# =============================================================================
# psd_top_shift.sdc
# Top-level constraints, scan shift mode
# =============================================================================

set_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every scan flip-flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Ports of the clk domain and chains 0 to 15
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set clk_inputs  [get_ports {adc_* rst_n scan_en}]
set clk_outputs [get_ports det_*]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_inputs  [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -min 0    $clk_inputs
set_input_delay  {*}$outside -max 4500 $clk_inputs
set_output_delay {*}$outside -min 0    $clk_outputs
set_output_delay {*}$outside -max 4500 $clk_outputs

# -----------------------------------------------------------------------------
# Ports of the pclk domain and chain 16
# -----------------------------------------------------------------------------
set pclk_inputs  [concat [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* sector_gate presetn}] [get_ports "scan_in\[16\]"]]
set pclk_outputs [concat [get_ports {apb_rdata* apb_ready apb_slverr}] [get_ports "scan_out\[16\]"]]

set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -min 0    $pclk_inputs
set_input_delay  {*}$outside -max 4500 $pclk_inputs
set_output_delay {*}$outside -min 0    $pclk_outputs
set_output_delay {*}$outside -max 4500 $pclk_outputs

# The scan enable reaches the flip-flops of both domains.
set_input_delay {*}$outside -min 0    -add_delay [get_ports scan_en]
set_input_delay {*}$outside -max 4500 -add_delay [get_ports scan_en]

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------
# No chain mixes the domains, so a crossing carries no shift data. The bound of
# one shift period still keeps every path between the domains timed, and hold
# across asynchronous clocks is not a timing check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
