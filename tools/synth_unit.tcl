# ==============================================================================
# synth_unit.tcl : one unit for its equivalence check
# ==============================================================================

lassign $argv netlist stages
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Registers stay as written. Queue storage without reset is seen at the
# unit's outputs, where a bit that synthesis tied would differ from the
# power-up value of the reference.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
link_design $::env(SYNTH_TOP)

synthesize -stages $stages
write_netlist $netlist
