name,figure,value
okbf_partition,bench_cycles,278960
okbf_partition,cell_area_um2,517138
okbf_partition,core_area_um2,1.28489e+06
okbf_partition,die_area_um2,1.33439e+06
okbf_partition,excepted_endpoints,0
okbf_partition,exceptions,4
okbf_partition,hold_slack_ns,0.053421
okbf_partition,period_ns,7.398
okbf_partition,power_mw,56.3295
okbf_partition,setup_slack_ns,0.337175
okbf_partition,synth_cells,40899
okbf_partition,timed_endpoints,11760
okbf_partition,wire_length_um,1.21329e+06
okotoks_bf,bench_cycles,815272
okotoks_bf,bench_lanes,1
okotoks_bf,bench_pass_cycles,262144
okotoks_bf,cell_area_um2,534368
okotoks_bf,core_area_um2,8.55696e+06
okotoks_bf,die_area_um2,8.79002e+06
okotoks_bf,excepted_endpoints,622
okotoks_bf,exceptions,18
okotoks_bf,hold_slack_ns,0.024107
okotoks_bf,max_delays_ns,67.398
okotoks_bf,pass_cycles_two_lanes,131072
okotoks_bf,period_ns,7.398
okotoks_bf,power_mw,255.321
okotoks_bf,setup_slack_ns,0.172721
okotoks_bf,synth_cells,34412
okotoks_bf,timed_endpoints,16588
okotoks_bf,wire_length_um,2.32472e+06
