name,figure,value
qrx,bench_decision_cycles,13
qrx,bench_refresh_cycles,2338
qrx,bench_window_cycles,2048
qrx,cell_area_um2,8994.46
qrx,core_area_um2,28602.5
qrx,die_area_um2,30098.7
qrx,excepted_endpoints,840
qrx,exceptions,16
qrx,hold_slack_ns,0.004993
qrx,max_delays_ns,5.159
qrx,period_ns,0.909
qrx,power_mw,41.8898
qrx,setup_slack_ns,0.053262
qrx,synth_cells,54537
qrx,timed_endpoints,44504
qrx,wire_length_um,338620
