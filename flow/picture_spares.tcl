# ==============================================================================
# picture_spares.tcl : spare cell clusters over the placed layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(KIT_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells outlined, spare cells highlighted, no layers or wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
select -type Inst -name spare_* -highlight 0

# A whole picture at 2 um a pixel failed to write, so it is drawn at 2.5.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution 2.5 $::env(PNG)
exit
