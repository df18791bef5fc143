name,figure,value
qrx,bench_decision_cycles,13
qrx,bench_refresh_cycles,2338
qrx,bench_window_cycles,2048
qrx,cell_area_um2,9224.93
qrx,core_area_um2,28602.5
qrx,die_area_um2,30098.7
qrx,excepted_endpoints,848
qrx,exceptions,16
qrx,hold_slack_ns,0.005308
qrx,max_delays_ns,5.159
qrx,period_ns,0.909
qrx,power_mw,43.0668
qrx,setup_slack_ns,0.103007
qrx,synth_cells,55006
qrx,timed_endpoints,45124
qrx,wire_length_um,355298
qrx3,bench_decision_cycles,13
qrx3,bench_refresh_cycles,2339
qrx3,bench_window_cycles,2048
qrx3,cell_area_um2,7095.56
qrx3,core_area_um2,21980.4
qrx3,die_area_um2,23303.9
qrx3,excepted_endpoints,708
qrx3,exceptions,16
qrx3,hold_slack_ns,0.006192
qrx3,max_delays_ns,5.159
qrx3,period_ns,0.909
qrx3,power_mw,32.1689
qrx3,setup_slack_ns,0.100413
qrx3,synth_cells,41496
qrx3,timed_endpoints,34294
qrx3,wire_length_um,269056
qrx3_1200,bench_decision_cycles,13
qrx3_1200,bench_refresh_cycles,2339
qrx3_1200,bench_window_cycles,2048
qrx3_1200,cell_area_um2,7095.56
qrx3_1200,core_area_um2,21980.4
qrx3_1200,die_area_um2,23303.9
qrx3_1200,excepted_endpoints,708
qrx3_1200,exceptions,16
qrx3_1200,hold_slack_ns,0.006192
qrx3_1200,max_delays_ns,5.083
qrx3_1200,period_ns,0.833
qrx3_1200,power_mw,33.4622
qrx3_1200,setup_slack_ns,0.026713
qrx3_1200,synth_cells,41496
qrx3_1200,timed_endpoints,34294
qrx3_1200,wire_length_um,269056
qrx_1200,bench_decision_cycles,13
qrx_1200,bench_refresh_cycles,2339
qrx_1200,bench_window_cycles,2048
qrx_1200,cell_area_um2,9224.93
qrx_1200,core_area_um2,28602.5
qrx_1200,die_area_um2,30098.7
qrx_1200,excepted_endpoints,848
qrx_1200,exceptions,16
qrx_1200,hold_slack_ns,0.005308
qrx_1200,max_delays_ns,5.083
qrx_1200,period_ns,0.833
qrx_1200,power_mw,44.8175
qrx_1200,setup_slack_ns,0.029307
qrx_1200,synth_cells,55006
qrx_1200,timed_endpoints,45124
qrx_1200,wire_length_um,355298
