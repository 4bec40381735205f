# ==============================================================================
# eco_tools.mk : tool commands used by the ECO's make include
# ==============================================================================

# The gate patch, mapped for area at the slow corner
PATCH_SYNTH_CMD = SYNTH_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" SYNTH_LEFS="$(SYNTH_LEFS)" \
                  $(SYNTH_EXE) tools/synth_patch.tcl
