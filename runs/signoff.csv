name,figure,value
mle,bench_rx_frame_cycles,787.4
mle,bench_tx_frame_cycles,787.4
mle,cell_area_um2,820107
mle,core_area_um2,5.48033e+06
mle,die_area_um2,5.59635e+06
mle,excepted_endpoints,2388
mle,exceptions,13
mle,hold_slack_ns,0.118966
mle,max_delays_ns,12.5
mle,period_ns,12.5
mle,power_mw,124.321
mle,setup_slack_ns,0.818555
mle,synth_cells,44918
mle,timed_endpoints,78453
mle,wire_length_um,4.4437e+06
