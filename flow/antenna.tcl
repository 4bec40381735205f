# ==============================================================================
# antenna.tcl : antenna repair on the global routes
# ==============================================================================

# Repair keeps 30% below each allowed ratio, because the detailed routes are
# longer than the global ones and every later repair costs another route.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
