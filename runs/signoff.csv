name,figure,value
xpic,bench_symbols_per_cycle,2
xpic,cell_area_um2,771877
xpic,core_area_um2,1.78745e+06
xpic,die_area_um2,1.9553e+06
xpic,die_aspect,1.39683
xpic,excepted_endpoints,211
xpic,exceptions,8
xpic,hold_slack_ns,0.127842
xpic,max_delays_ns,7.14
xpic,period_ns,7.14
xpic,power_mw,55.3032
xpic,setup_slack_ns,0.016611
xpic,synth_cells,56703
xpic,timed_endpoints,23434
xpic,wire_length_um,2.23536e+06
