name,figure,value
qrx,bench_decision_cycles,13
qrx,bench_refresh_cycles,2338
qrx,bench_window_cycles,2048
qrx,cell_area_um2,9261.41
qrx,core_area_um2,28602.5
qrx,die_area_um2,30098.7
qrx,excepted_endpoints,848
qrx,exceptions,16
qrx,hold_slack_ns,0.006241
qrx,max_delays_ns,5.159
qrx,period_ns,0.909
qrx,power_mw,42.8899
qrx,setup_slack_ns,0.093522
qrx,synth_cells,54162
qrx,timed_endpoints,45104
qrx,wire_length_um,353294
qrx3,bench_decision_cycles,13
qrx3,bench_refresh_cycles,2339
qrx3,bench_window_cycles,2048
qrx3,cell_area_um2,7192.69
qrx3,core_area_um2,21980.4
qrx3,die_area_um2,23303.9
qrx3,excepted_endpoints,708
qrx3,exceptions,16
qrx3,hold_slack_ns,0.006163
qrx3,max_delays_ns,5.159
qrx3,period_ns,0.909
qrx3,power_mw,32.3519
qrx3,setup_slack_ns,0.100493
qrx3,synth_cells,42411
qrx3,timed_endpoints,34298
qrx3,wire_length_um,273650
qrx3_1200,bench_decision_cycles,13
qrx3_1200,bench_refresh_cycles,2339
qrx3_1200,bench_window_cycles,2048
qrx3_1200,cell_area_um2,7192.69
qrx3_1200,core_area_um2,21980.4
qrx3_1200,die_area_um2,23303.9
qrx3_1200,excepted_endpoints,708
qrx3_1200,exceptions,16
qrx3_1200,hold_slack_ns,0.006163
qrx3_1200,max_delays_ns,5.083
qrx3_1200,period_ns,0.833
qrx3_1200,power_mw,33.6661
qrx3_1200,setup_slack_ns,0.026793
qrx3_1200,synth_cells,42411
qrx3_1200,timed_endpoints,34298
qrx3_1200,wire_length_um,273650
qrx_1200,bench_decision_cycles,13
qrx_1200,bench_refresh_cycles,2339
qrx_1200,bench_window_cycles,2048
qrx_1200,cell_area_um2,9261.41
qrx_1200,core_area_um2,28602.5
qrx_1200,die_area_um2,30098.7
qrx_1200,excepted_endpoints,848
qrx_1200,exceptions,16
qrx_1200,hold_slack_ns,0.006241
qrx_1200,max_delays_ns,5.083
qrx_1200,period_ns,0.833
qrx_1200,power_mw,44.6244
qrx_1200,setup_slack_ns,0.019822
qrx_1200,synth_cells,54162
qrx_1200,timed_endpoints,45104
qrx_1200,wire_length_um,353294
