# =============================================================================
# flow_constraints.tcl
# Changes to the constraints that the layout flow alone makes
# =============================================================================

# The flow leaves scan_en free so that hold repair sees the shift paths. Its
# setup is timed in the shift mode (10 ns, 4.5 ns at the port) by the stage
# reports, so here it keeps only its hold checks and electrical limits.
set_false_path -setup -from [get_ports scan_en]

# The shift mode keeps the hold check from the reset pins to their first
# synchronizer stages, which the function mode cuts, so the repair keeps it too
unset_path_exceptions -hold -from [get_ports {rst_n presetn}] \
    -to [get_pins {u_reset_sync.stage_first*/D u_apb.u_reset_sync.stage_first*/D}]

# scan_en and the reset pins count from the mean clock arrival, as in the
# shift mode. From the ideal edge, hold repair put 16 buffers at scan_en.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 0 [get_ports {scan_en rst_n}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside 0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside 0 [get_ports presetn]
