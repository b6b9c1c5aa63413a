name,figure,value
merino_slice,bench_cycles,3487
merino_slice,bench_macs_per_cycle,160
merino_slice,cell_area_um2,1923.1
merino_slice,core_area_um2,2998.11
merino_slice,die_area_um2,2998.11
merino_slice,excepted_endpoints,0
merino_slice,exceptions,2
merino_slice,hold_slack_ns,0.012362
merino_slice,period_ns,1.111
merino_slice,power_mw,3.91097
merino_slice,setup_slack_ns,0.044814
merino_slice,synth_cells,10776
merino_slice,timed_endpoints,9072
merino_slice,wire_length_um,51751.1
