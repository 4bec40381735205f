name,figure,value
mle,bench_rx_frame_cycles,787.4
mle,bench_tx_frame_cycles,787.4
mle,cell_area_um2,830804
mle,core_area_um2,5.46248e+06
mle,die_area_um2,5.57833e+06
mle,excepted_endpoints,13290
mle,exceptions,16
mle,hold_slack_ns,0.061774
mle,max_delays_ns,12.5
mle,period_ns,12.5
mle,power_mw,113.205
mle,setup_slack_ns,0.526835
mle,synth_cells,44424
mle,timed_endpoints,78675
mle,wire_length_um,4.65952e+06
