# ==============================================================================
# export.tcl : DEF and netlist of a saved database
# ==============================================================================

read_db $::env(ODB)

if {[info exists ::env(DEF)]} {
    write_def $::env(DEF)
}

# Taps carry no logic, and the equivalence check has no model for them.
if {[info exists ::env(VERILOG)]} {
    write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(VERILOG)
}
