name,figure,value
xpic,bench_symbols_per_cycle,2
xpic,cell_area_um2,770494
xpic,core_area_um2,1.78745e+06
xpic,die_area_um2,1.9553e+06
xpic,die_aspect,1.39683
xpic,excepted_endpoints,303
xpic,exceptions,8
xpic,hold_slack_ns,0.134296
xpic,max_delays_ns,7.14
xpic,period_ns,7.14
xpic,power_mw,54.9534
xpic,setup_slack_ns,0.083711
xpic,synth_cells,57612
xpic,timed_endpoints,23428
xpic,wire_length_um,2.25956e+06
