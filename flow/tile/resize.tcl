# =============================================================================
# resize.tcl
# Design-rule repair with the scan enable live
# =============================================================================

# Case analysis holds scan_en constant in function mode, and repair then leaves
# its net without buffers. It is freed for this step so that the enable gets a
# tree; later steps read the constraints afresh.
unset_case_analysis [get_ports scan_en]
