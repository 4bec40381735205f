# ==============================================================================
# pdn.tcl : power grid with turned SRAMs
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------
# Rails on met1, straps north-south on met4 and east-west on met5. The met5
# straps come in pairs, ground then power 3.4 um apart, and run out to the
# west and east edges, where they are the block's supply pins.
set met5_pitch  $::env(MET5_PITCH)
set met5_offset $::env(MET5_OFFSET)

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with GROUND
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 1.8 -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# Turned by 90 degrees, an SRAM has the met4 sides of its ring running east
# to west along its top and bottom edges, ground centred 2.23 um and power
# 5.63 um in from the edge. The macros are placed so that one met5 pair lies
# on the bottom sides, and only met5 crosses them. The vias onto the ring are
# all this grid adds.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
