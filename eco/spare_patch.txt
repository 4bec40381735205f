# ==============================================================================
# spare_patch.txt : gate-level patch of release 1.4 on spare cells
# ==============================================================================
# instance                          pin      net

# restart_sent cleared at a link reset during the restart
spare_c225_nand2_0                  A        u_rtx.restart_pending
spare_c225_nand2_0                  B        u_rtx.link_up_seen
spare_c225_nand2_0                  Y        eco_restart_held_n
spare_c225_a22o_0                   A1       _29349_
spare_c225_a22o_0                   A2       net4028
spare_c225_a22o_0                   B1       _29349_
spare_c225_a22o_0                   B2       eco_restart_held_n
spare_c225_a22o_0                   X        eco_restart_sent_d
u_rtx.restart_sent$_DFFE_PP0P_      D        eco_restart_sent_d

# restart_relink, the spare flop: a RESTART sent before the link reset
spare_c225_nor2_0                   A        net4028
spare_c225_nor2_0                   B        eco_restart_held_n
spare_c225_nor2_0                   Y        eco_restart_fall
spare_c225_mux2_0                   A0       spare_c225_sdfrtp_0_scan_q
spare_c225_mux2_0                   A1       eco_restart_fall
spare_c225_mux2_0                   S        u_rtx.restart_sent
spare_c225_mux2_0                   X        eco_restart_relink_d
spare_c225_sdfrtp_0                 D        eco_restart_relink_d
spare_c225_sdfrtp_0                 RESET_B  net10212
spare_c225_sdfrtp_0                 Q        spare_c225_sdfrtp_0_scan_q

# send_restart held until the link-up pass has ended
spare_c225_a21oi_0                  A1       u_rtx.mode[0]
spare_c225_a21oi_0                  A2       _02307_
spare_c225_a21oi_0                  B1       u_rtx.pend_linkup
spare_c225_a21oi_0                  Y        eco_linkup_idle
spare_c225_nand2_1                  A        eco_linkup_idle
spare_c225_nand2_1                  B        u_rtx.link_up_seen
spare_c225_nand2_1                  Y        eco_linkup_busy
spare_c225_a22o_1                   A1       spare_c225_sdfrtp_0_scan_q
spare_c225_a22o_1                   A2       eco_linkup_busy
spare_c225_a22o_1                   B1       u_rtx.restart_sent
spare_c225_a22o_1                   B2       spare_c225_hi
spare_c225_a22o_1                   X        eco_restart_blocked
_32934_                             A        eco_restart_blocked
