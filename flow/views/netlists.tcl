# ==============================================================================
# netlists.tcl : logical and supply netlists of the routed block
# ==============================================================================

read_db $::env(ODB)

# Fill and tap cells hold no logic, so the logical netlist leaves them out.
# The netlist with supply pins keeps every cell for layout versus schematic.
set physical_cells {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_} [$cell getName]]} {
            lappend physical_cells [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $::env(VERILOG)
write_verilog -include_pwr_gnd $::env(PG_VERILOG)
