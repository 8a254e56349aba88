name,figure,value
reoc_part,bench_compile_cycles,767
reoc_part,bench_readout_words_per_cycle,1
reoc_part,bench_request_latency_cycles,8
reoc_part,cell_area_um2,5083.59
reoc_part,core_area_um2,23210.6
reoc_part,die_area_um2,23446.2
reoc_part,excepted_endpoints,0
reoc_part,exceptions,2
reoc_part,hold_slack_ns,0.008768
reoc_part,period_ns,0.9433
reoc_part,power_mw,53.5638
reoc_part,setup_slack_ns,0.114089
reoc_part,synth_cells,25189
reoc_part,timed_endpoints,33582
reoc_part,wire_length_um,262099
reoc_part_revb,bench_compile_cycles,767
reoc_part_revb,bench_readout_words_per_cycle,1
reoc_part_revb,bench_request_latency_cycles,8
reoc_part_revb,cell_area_um2,5088.51
reoc_part_revb,core_area_um2,23210.6
reoc_part_revb,die_area_um2,23446.2
reoc_part_revb,eco_cells_changed,48
reoc_part_revb,eco_flops_added,1
reoc_part_revb,excepted_endpoints,0
reoc_part_revb,exceptions,2
reoc_part_revb,hold_slack_ns,0.009002
reoc_part_revb,period_ns,0.9433
reoc_part_revb,power_mw,53.3202
reoc_part_revb,setup_slack_ns,0.114589
reoc_part_revb,synth_cells,25296
reoc_part_revb,timed_endpoints,33594
reoc_part_revb,wire_length_um,262322
reoc_top,bench_compile_cycles,767
reoc_top,bench_readout_words_per_cycle,1
reoc_top,bench_request_latency_cycles,8
reoc_top,cell_area_um2,2833.91
reoc_top,core_area_um2,238826
reoc_top,die_area_um2,239893
reoc_top,excepted_endpoints,320
reoc_top,exceptions,12
reoc_top,hold_slack_ns,0.005403
reoc_top,max_delays_ns,0.9433
reoc_top,multicycles,19
reoc_top,period_ns,0.9433
reoc_top,power_mw,443.175
reoc_top,setup_slack_ns,0.030001
reoc_top,synth_cells,13961
reoc_top,timed_endpoints,18394
reoc_top,wire_length_um,255049
reoc_top_revb,bench_compile_cycles,767
reoc_top_revb,bench_readout_words_per_cycle,1
reoc_top_revb,bench_request_latency_cycles,8
reoc_top_revb,cell_area_um2,2833.91
reoc_top_revb,core_area_um2,238826
reoc_top_revb,die_area_um2,239893
reoc_top_revb,excepted_endpoints,320
reoc_top_revb,exceptions,12
reoc_top_revb,hold_slack_ns,0.005403
reoc_top_revb,max_delays_ns,0.9433
reoc_top_revb,multicycles,19
reoc_top_revb,period_ns,0.9433
reoc_top_revb,power_mw,440.452
reoc_top_revb,setup_slack_ns,0.030001
reoc_top_revb,synth_cells,13961
reoc_top_revb,timed_endpoints,18522
reoc_top_revb,wire_length_um,255049
