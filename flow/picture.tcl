# ==============================================================================
# picture.tcl : layout picture from a DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(KIT_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/via4" visible false
gui::set_display_controls "Layers/met4" visible false
save_image -resolution 2.0 $::env(PNG)
