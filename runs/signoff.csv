name,figure,value
vtl_chip,bench_filter_cycles,21499
vtl_chip,cell_area_um2,1.15455e+06
vtl_chip,core_area_um2,2.34338e+06
vtl_chip,die_area_um2,5.24868e+06
vtl_chip,excepted_endpoints,18606
vtl_chip,exceptions,26
vtl_chip,hold_slack_ns,0.092368
vtl_chip,max_delays_ns,7.1428
vtl_chip,period_ns,7.1428
vtl_chip,power_mw,26.1177
vtl_chip,setup_slack_ns,0.528523
vtl_chip,synth_cells,48446
vtl_chip,timed_endpoints,85930
vtl_chip,wire_length_um,3.57346e+06
