name,figure,value
merino_mac,bench_cycles,3487
merino_mac,bench_macs_per_cycle,160
merino_mac,cell_area_um2,542.988
merino_mac,core_area_um2,51037.9
merino_mac,die_area_um2,51037.9
merino_mac,excepted_endpoints,64
merino_mac,exceptions,10
merino_mac,hold_slack_ns,0.010527
merino_mac,max_delays_ns,1.111
merino_mac,period_ns,1.111
merino_mac,power_mw,64.2834
merino_mac,setup_slack_ns,0.044759
merino_mac,synth_cells,1961
merino_mac,timed_endpoints,7826
merino_mac,wire_length_um,20230.2
merino_slice,bench_cycles,3487
merino_slice,bench_macs_per_cycle,160
merino_slice,cell_area_um2,1877.32
merino_slice,core_area_um2,2998.11
merino_slice,die_area_um2,2998.11
merino_slice,excepted_endpoints,0
merino_slice,exceptions,2
merino_slice,hold_slack_ns,0.012576
merino_slice,period_ns,1.111
merino_slice,power_mw,3.88446
merino_slice,setup_slack_ns,0.027964
merino_slice,synth_cells,10776
merino_slice,timed_endpoints,9072
merino_slice,wire_length_um,52259.2
