name,figure,value
mle,bench_rx_frame_cycles,787.4
mle,bench_tx_frame_cycles,787.4
mle,cell_area_um2,903903
mle,core_area_um2,5.48033e+06
mle,die_area_um2,5.59635e+06
mle,excepted_endpoints,2388
mle,exceptions,13
mle,hold_slack_ns,0.039196
mle,max_delays_ns,12.5
mle,period_ns,12.5
mle,power_mw,133.063
mle,setup_slack_ns,0.581913
mle,synth_cells,44997
mle,timed_endpoints,76805
mle,wire_length_um,4.65865e+06
