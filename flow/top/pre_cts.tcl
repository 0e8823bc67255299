# =============================================================================
# pre_cts.tcl
# Clock wire estimate of the top level
# =============================================================================

# The platform prices clock wires at 51 ohm/um, while the tree's long trunks
# across the array run on M4 and M5 (19 to 20 ohm/um)
set_wire_rc -clock -layer M5

# The tree's buffers come from one SLVT family (PSD_CLOCK_BUFFERS; the reason
# stands in config.mk)
set_cts_config -buf_list $::env(PSD_CLOCK_BUFFERS)
