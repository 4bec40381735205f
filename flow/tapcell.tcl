# ==============================================================================
# tapcell.tcl : row cutting and well taps
# ==============================================================================

# Rows keep a margin from the SRAMs, and pieces too short to get a tap of
# their own are dropped so that no cell lands out of a tap's reach.
set keepout $::env(MACRO_KEEPOUT)
cut_rows -halo_width_x $keepout -halo_width_y $keepout -row_min_width 14

# Taps every 14 um keep each cell within the kit's 15 um of one.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -tap_prefix TAP_

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Tie cells get a site of room on each side, because conb_1 abutting some
# cells (o21ai_0, and3_1) breaks rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(SPARE_CELLS_TCL)
