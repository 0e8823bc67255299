# =============================================================================
# psd_top_func.sdc
# Top-level constraints, function mode
# =============================================================================

set_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period 800   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift is off in this mode. The layout flow sets PSD_SCAN_ENABLE_FREE to leave
# scan_en free, so that repair also sees the shift paths.
if {[info exists ::env(PSD_SCAN_ENABLE_FREE)]} {
    set_input_delay -clock clk  0 [get_ports scan_en]
    set_input_delay -clock pclk 0 -add_delay [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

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
# Sample input and detector output (clk)
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -min 0   [get_ports adc_*]
set_input_delay  {*}$outside -max 320 [get_ports adc_*]
set_output_delay {*}$outside -min 0   [get_ports det_*]
set_output_delay {*}$outside -max 400 [get_ports det_*]

# -----------------------------------------------------------------------------
# APB and sector gate (pclk)
# -----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* sector_gate}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]

set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -min 0    $apb_inputs
set_input_delay  {*}$outside -max 4500 $apb_inputs
set_output_delay {*}$outside -min 0    $apb_outputs
set_output_delay {*}$outside -max 4500 $apb_outputs

# -----------------------------------------------------------------------------
# Static configuration into the tiles
# -----------------------------------------------------------------------------
# The shadows and the expected values load only during a configuration copy.
# The copy ends with the hold acknowledge falling through pclk and a two-stage
# synchronizer, and tile_run rises after that, so a static input is stable for
# more than two cycles before any tile register reads it. The control's RTL
# asserts that no copy meets a running tile and that the tiles start at least
# four cycles after a capture.
set static_sources [get_cells {u_target.level* u_control.loop_shift* u_control.start_*}]
set static_pins    [get_pins {u_tile_*/expected* u_tile_*/start_* u_tile_*/loop_shift*}]
set_multicycle_path 2 -setup -from $static_sources -to $static_pins
set_multicycle_path 1 -hold  -from $static_sources -to $static_pins

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Both resets are asynchronous at the pin and enter their synchronizer's first
# stage. The bound keeps the pin-to-flop wire within one clk cycle, and hold at
# that stage means nothing for an asynchronous edge.
set reset_stages [get_pins {u_reset_sync.stage_first*/D u_apb.u_reset_sync.stage_first*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $reset_stages
set_false_path -hold -from [get_ports {rst_n presetn}] -to $reset_stages

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------
# Every crossing enters a two-stage synchronizer or is configuration data held
# stable by the copy handshake. One clk period bounds the wire and logic in
# both directions, so that a synchronizer keeps its resolution time and the
# held data settles before the capture. Hold across the crossing is not a
# timing check for asynchronous clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The scan ports carry no data in this mode. They keep the chain ends timed
# against the clock of their chain, with the budgets of that clock's data
# ports: those of the samples and detector outputs for clk, the APB's for pclk.
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -min 0    $clk_scan_inputs
set_input_delay  {*}$outside -max 320  $clk_scan_inputs
set_output_delay {*}$outside -min 0    $clk_scan_outputs
set_output_delay {*}$outside -max 400  $clk_scan_outputs

set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -min 0    [get_ports "scan_in\[16\]"]
set_input_delay  {*}$outside -max 4500 [get_ports "scan_in\[16\]"]
set_output_delay {*}$outside -min 0    [get_ports "scan_out\[16\]"]
set_output_delay {*}$outside -max 4500 [get_ports "scan_out\[16\]"]
