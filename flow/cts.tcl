# ==============================================================================
# cts.tcl : settings ahead of the clock trees
# ==============================================================================

# Tie cells get a site of room on each side before every legalisation,
# because conb_1 abutting some cells (o21ai_0, and3_1) breaks rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Core clock tree
# ------------------------------------------------------------------------------
source $::env(CLOCK_TREE_TCL)
