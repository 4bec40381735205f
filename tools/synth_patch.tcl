# ==============================================================================
# synth_patch.tcl : synthesis of the ECO's gate patch
# ==============================================================================

lassign $argv netlist report source top
set_thread_count 1

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# The patch joins a scan netlist, so it holds no flops at all, and no cell
# that the layout keeps out.
set_dont_use {*probe* *lpflow* *sdf* *sedf* *dlclkp* *conb*}

read_rtl -top $top $source
link_design $top
synthesize
write_netlist $netlist

report_design_area > $report
report_cell_usage >> $report
