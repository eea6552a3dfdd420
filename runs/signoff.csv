name,figure,value
vtl_chip,bench_filter_cycles,21655
vtl_chip,bench_track_end_ns,4.9998e+06
vtl_chip,bench_track_start_ns,3.99992e+06
vtl_chip,cell_area_um2,1.17344e+06
vtl_chip,core_area_um2,2.34338e+06
vtl_chip,core_side_difference_um,-0.18
vtl_chip,die_area_um2,5.24868e+06
vtl_chip,excepted_endpoints,18714
vtl_chip,exceptions,26
vtl_chip,hold_slack_ns,0.090574
vtl_chip,max_delays_ns,7.1428
vtl_chip,period_ns,7.1428
vtl_chip,power_mw,30.2255
vtl_chip,setup_slack_ns,0.655507
vtl_chip,synth_cells,48875
vtl_chip,timed_endpoints,86216
vtl_chip,wire_length_um,3.94374e+06
vtl_chip_revb,bench_filter_cycles,21655
vtl_chip_revb,bench_track_end_ns,4.9998e+06
vtl_chip_revb,bench_track_start_ns,3.99992e+06
vtl_chip_revb,cell_area_um2,1.17344e+06
vtl_chip_revb,core_area_um2,2.34338e+06
vtl_chip_revb,core_side_difference_um,-0.18
vtl_chip_revb,die_area_um2,5.24868e+06
vtl_chip_revb,excepted_endpoints,18716
vtl_chip_revb,exceptions,26
vtl_chip_revb,hold_slack_ns,0.090574
vtl_chip_revb,max_delays_ns,7.1428
vtl_chip_revb,period_ns,7.1428
vtl_chip_revb,power_mw,30.2335
vtl_chip_revb,setup_slack_ns,0.655271
vtl_chip_revb,synth_cells,48640
vtl_chip_revb,timed_endpoints,86222
vtl_chip_revb,wire_length_um,3.94825e+06
