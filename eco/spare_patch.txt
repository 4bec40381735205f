# ==============================================================================
# spare_patch.txt : gate-level patch of release 1.4 on spare cells
# ==============================================================================
# instance                          pin   net
spare_c225_nand2_0                  A     u_rtx.restart_pending
spare_c225_nand2_0                  B     u_rtx.link_up_seen
spare_c225_nand2_0                  Y     eco_restart_held_n
spare_c225_a22o_0                   A1    _29349_
spare_c225_a22o_0                   A2    net4028
spare_c225_a22o_0                   B1    _29349_
spare_c225_a22o_0                   B2    eco_restart_held_n
spare_c225_a22o_0                   X     eco_restart_sent_d
u_rtx.restart_sent$_DFFE_PP0P_      D     eco_restart_sent_d
