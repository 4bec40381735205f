# ==============================================================================
# post_cts.tcl : timing repair on the built clock trees
# ==============================================================================

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan enable trees
# ------------------------------------------------------------------------------
# Nets under case analysis get no repair, so the scan_en and test_mode trees
# are released for one repair of slew and load. The margin covers the slower
# wires that sign-off extracts at the slow corner.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 20

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------
# The tree and the scan stitch have connected them, so they are held from
# here on like the other spare cells.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Port budgets follow the mean register arrival once the trees exist, so the
# constraints are read again before any timing repair.
set ::clock_tree_built 1
source $::env(MLE_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
