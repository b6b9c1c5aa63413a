name,figure,value
merino_mac,bench_cycles,3487
merino_mac,bench_macs_per_cycle,160
merino_mac,cell_area_um2,557.787
merino_mac,core_area_um2,51037.9
merino_mac,die_area_um2,51037.9
merino_mac,excepted_endpoints,68
merino_mac,exceptions,10
merino_mac,hold_slack_ns,0.011898
merino_mac,max_delays_ns,1.111
merino_mac,period_ns,1.111
merino_mac,power_mw,62.7133
merino_mac,setup_slack_ns,0.191017
merino_mac,synth_cells,1995
merino_mac,timed_endpoints,7834
merino_mac,wire_length_um,20456.4
merino_mac_eco_extension_trial,bench_cycles,3487
merino_mac_eco_extension_trial,bench_macs_per_cycle,160
merino_mac_eco_extension_trial,cell_area_um2,557.787
merino_mac_eco_extension_trial,core_area_um2,51037.9
merino_mac_eco_extension_trial,die_area_um2,51037.9
merino_mac_eco_extension_trial,excepted_endpoints,68
merino_mac_eco_extension_trial,exceptions,10
merino_mac_eco_extension_trial,hold_slack_ns,0.011898
merino_mac_eco_extension_trial,max_delays_ns,0.9375
merino_mac_eco_extension_trial,period_ns,0.9375
merino_mac_eco_extension_trial,power_mw,73.8322
merino_mac_eco_extension_trial,setup_slack_ns,0.017517
merino_mac_eco_extension_trial,synth_cells,1995
merino_mac_eco_extension_trial,timed_endpoints,7834
merino_mac_eco_extension_trial,wire_length_um,20464.4
merino_mac_eco_mac_trial,bench_cycles,3487
merino_mac_eco_mac_trial,bench_macs_per_cycle,160
merino_mac_eco_mac_trial,cell_area_um2,557.787
merino_mac_eco_mac_trial,core_area_um2,51037.9
merino_mac_eco_mac_trial,die_area_um2,51037.9
merino_mac_eco_mac_trial,excepted_endpoints,68
merino_mac_eco_mac_trial,exceptions,10
merino_mac_eco_mac_trial,hold_slack_ns,0.011898
merino_mac_eco_mac_trial,max_delays_ns,0.9375
merino_mac_eco_mac_trial,period_ns,0.9375
merino_mac_eco_mac_trial,power_mw,73.8325
merino_mac_eco_mac_trial,setup_slack_ns,0.017517
merino_mac_eco_mac_trial,synth_cells,1995
merino_mac_eco_mac_trial,timed_endpoints,7834
merino_mac_eco_mac_trial,wire_length_um,20475.8
merino_mac_g1067,bench_cycles,3487
merino_mac_g1067,bench_macs_per_cycle,160
merino_mac_g1067,cell_area_um2,557.787
merino_mac_g1067,core_area_um2,51037.9
merino_mac_g1067,die_area_um2,51037.9
merino_mac_g1067,excepted_endpoints,68
merino_mac_g1067,exceptions,10
merino_mac_g1067,hold_slack_ns,0.011898
merino_mac_g1067,max_delays_ns,0.9375
merino_mac_g1067,period_ns,0.9375
merino_mac_g1067,power_mw,73.8317
merino_mac_g1067,setup_slack_ns,0.017517
merino_mac_g1067,synth_cells,1995
merino_mac_g1067,timed_endpoints,7834
merino_mac_g1067,wire_length_um,20456.4
merino_slice,bench_cycles,3487
merino_slice,bench_macs_per_cycle,160
merino_slice,cell_area_um2,1886.17
merino_slice,core_area_um2,2998.11
merino_slice,die_area_um2,2998.11
merino_slice,excepted_endpoints,0
merino_slice,exceptions,2
merino_slice,hold_slack_ns,0.011934
merino_slice,period_ns,1.111
merino_slice,power_mw,3.78597
merino_slice,setup_slack_ns,0.15432
merino_slice,synth_cells,10862
merino_slice,timed_endpoints,9072
merino_slice,wire_length_um,52891.2
merino_slice_eco_slice_trial,bench_cycles,3487
merino_slice_eco_slice_trial,bench_macs_per_cycle,160
merino_slice_eco_slice_trial,cell_area_um2,1886.17
merino_slice_eco_slice_trial,core_area_um2,2998.11
merino_slice_eco_slice_trial,die_area_um2,2998.11
merino_slice_eco_slice_trial,excepted_endpoints,0
merino_slice_eco_slice_trial,exceptions,2
merino_slice_eco_slice_trial,hold_slack_ns,0.011934
merino_slice_eco_slice_trial,period_ns,0.9375
merino_slice_eco_slice_trial,power_mw,4.45654
merino_slice_eco_slice_trial,setup_slack_ns,0.025212
merino_slice_eco_slice_trial,synth_cells,10862
merino_slice_eco_slice_trial,timed_endpoints,9072
merino_slice_eco_slice_trial,wire_length_um,52921.6
merino_slice_g1067,bench_cycles,3487
merino_slice_g1067,bench_macs_per_cycle,160
merino_slice_g1067,cell_area_um2,1886.17
merino_slice_g1067,core_area_um2,2998.11
merino_slice_g1067,die_area_um2,2998.11
merino_slice_g1067,excepted_endpoints,0
merino_slice_g1067,exceptions,2
merino_slice_g1067,hold_slack_ns,0.011934
merino_slice_g1067,period_ns,0.9375
merino_slice_g1067,power_mw,4.45588
merino_slice_g1067,setup_slack_ns,0.025213
merino_slice_g1067,synth_cells,10862
merino_slice_g1067,timed_endpoints,9072
merino_slice_g1067,wire_length_um,52891.2
