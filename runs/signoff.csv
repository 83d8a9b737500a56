name,figure,value
xpic,bench_symbols_per_cycle,2
xpic,cell_area_um2,788199
xpic,core_area_um2,1.78745e+06
xpic,die_area_um2,1.9553e+06
xpic,die_aspect,1.39683
xpic,excepted_endpoints,299
xpic,exceptions,8
xpic,hold_slack_ns,0.111305
xpic,max_delays_ns,7.14
xpic,period_ns,7.14
xpic,power_mw,62.7174
xpic,setup_slack_ns,0.064237
xpic,synth_cells,56427
xpic,timed_endpoints,23406
xpic,wire_length_um,2.21912e+06
xpic_capture_done,bench_symbols_per_cycle,2
xpic_capture_done,cell_area_um2,789621
xpic_capture_done,core_area_um2,1.78745e+06
xpic_capture_done,die_area_um2,1.9553e+06
xpic_capture_done,die_aspect,1.39683
xpic_capture_done,excepted_endpoints,303
xpic_capture_done,exceptions,8
xpic_capture_done,hold_slack_ns,0.111305
xpic_capture_done,max_delays_ns,7.14
xpic_capture_done,period_ns,7.14
xpic_capture_done,power_mw,62.7503
xpic_capture_done,setup_slack_ns,0.064237
xpic_capture_done,synth_cells,57612
xpic_capture_done,timed_endpoints,23428
xpic_capture_done,wire_length_um,2.24287e+06
