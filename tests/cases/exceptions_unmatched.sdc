# ==============================================================================
# exceptions_unmatched.sdc : shift constraints with an unmatched exception
# ==============================================================================

source constraints/mle_shift.sdc

# No path runs from clk_link to the scan output of a core chain, so this
# exception covers nothing and the exception report must fail on it.
set_false_path -hold -from [get_clocks clk_link] -to [get_ports {scan_out[0]}]
