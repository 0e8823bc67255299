# =============================================================================
# post_grt.tcl
# Timing of the top on its global routes
# =============================================================================

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS_DIR)/5_grt_hold.rpt

# The shuffle report at this stage reads the tile places from a DEF
write_def $::env(RESULTS_DIR)/5_1_grt.def
