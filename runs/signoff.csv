name,figure,value
vtl_chip,bench_filter_cycles,21655
vtl_chip,bench_track_end_ns,4.9998e+06
vtl_chip,bench_track_start_ns,3.99992e+06
vtl_chip,cell_area_um2,1.18253e+06
vtl_chip,core_area_um2,2.34338e+06
vtl_chip,core_side_difference_um,-0.18
vtl_chip,die_area_um2,5.24868e+06
vtl_chip,excepted_endpoints,18664
vtl_chip,exceptions,24
vtl_chip,hold_slack_ns,0.099317
vtl_chip,max_delays_ns,7.1428
vtl_chip,period_ns,7.1428
vtl_chip,power_mw,17.1387
vtl_chip,setup_slack_ns,0.512792
vtl_chip,synth_cells,48356
vtl_chip,timed_endpoints,86928
vtl_chip,wire_length_um,3.8985e+06
