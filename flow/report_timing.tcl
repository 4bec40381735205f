# ==============================================================================
# report_timing.tcl : placed timing at the slow corner
# ==============================================================================

set kit  $::env(KIT_DIR)
set lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)
read_sdc $::env(SDC)

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Worst paths by clock
# ------------------------------------------------------------------------------
foreach clock {clk_core clk_reg clk_link} {
    puts "worst setup slack $clock: [sta::format_time [sta::worst_slack_cmd max] 3]"
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 1 -format full_clock_expanded -digits 3
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 3
