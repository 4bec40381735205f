# ==============================================================================
# synth.tcl : synthesis of mle for sky130hd
# ==============================================================================

lassign $argv netlist stages report
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# With the technology LEF the wire estimate comes from the layers, not from
# the library's wire load model.
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Scan flops are put in after the floorplan, so none may appear here.
set_dont_use {*probe* *lpflow* *sdf* *sedf*}

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
# Registers stay as written and store the source value, so that the netlist
# pairs by name with the RTL in the equivalence check and the sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The area report by unit comes from a run that keeps every module.
if {[info exists ::env(SYNTH_BY_UNIT)]} {
    set_keep_hierarchy -all -across
}

read_rtl -top mle {*}$::env(SYNTH_RTL)
link_design mle
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates of the RTL stay, also those that are always enabled.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $stages
write_netlist $netlist

report_design_area > $report
stat >> $report
report_cell_usage >> $report
report_estimate -path_count 4 > [file rootname $report]_estimate.rpt
