name,figure,value
mle,bench_linkup_resend_cycles,937
mle,bench_rx_frame_cycles,787.4
mle,bench_tx_frame_cycles,787.4
mle,cell_area_um2,846793
mle,core_area_um2,5.48033e+06
mle,die_area_um2,5.59635e+06
mle,excepted_endpoints,2442
mle,exceptions,13
mle,hold_slack_ns,0.126476
mle,max_delays_ns,12.5
mle,period_ns,12.5
mle,power_mw,125.152
mle,setup_slack_ns,0.468131
mle,synth_cells,46195
mle,timed_endpoints,78071
mle,wire_length_um,4.49943e+06
mle_eco,bench_linkup_resend_cycles,931
mle_eco,bench_rx_frame_cycles,787.4
mle_eco,bench_tx_frame_cycles,787.4
mle_eco,cell_area_um2,857668
mle_eco,core_area_um2,5.48033e+06
mle_eco,die_area_um2,5.59635e+06
mle_eco,excepted_endpoints,2388
mle_eco,exceptions,13
mle_eco,hold_slack_ns,0.124645
mle_eco,max_delays_ns,12.5
mle_eco,period_ns,12.5
mle_eco,power_mw,127.471
mle_eco,setup_slack_ns,0.831162
mle_eco,synth_cells,45074
mle_eco,timed_endpoints,78925
mle_eco,wire_length_um,4.63373e+06
