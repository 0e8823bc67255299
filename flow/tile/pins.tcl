# =============================================================================
# pins.tcl
# Pin sides of the state tile
# =============================================================================

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# Shuffle buses face the routing channels above and below the tile
set_io_pin_constraint -region top:*    -pin_names [port_names {survivor[*] pred_survivor_*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {branch_* pred_branch_*}]

# Samples, flags, control and static configuration come from the west
set_io_pin_constraint -region left:*   -pin_names [port_names {clk rst run sample0[*] sample1[*] sample_live sample_first state_digit[*] expected[*] start_phase[*] start_freq[*] start_gain[*] loop_shift[*]}]

# Corrected pair, history tail and scan leave to the east
set_io_pin_constraint -region right:*  -pin_names [port_names {corrected0[*] corrected1[*] history_tail[*] scan_en scan_in[*] scan_out[*]}]
