name,figure,value
reoc_part,bench_compile_cycles,767
reoc_part,bench_readout_words_per_cycle,1
reoc_part,bench_request_latency_cycles,8
reoc_part,cell_area_um2,5034.34
reoc_part,core_area_um2,23210.6
reoc_part,die_area_um2,23446.2
reoc_part,excepted_endpoints,0
reoc_part,exceptions,2
reoc_part,hold_slack_ns,0.004318
reoc_part,period_ns,0.9433
reoc_part,power_mw,53.0813
reoc_part,setup_slack_ns,0.086529
reoc_part,synth_cells,25189
reoc_part,timed_endpoints,33582
reoc_part,wire_length_um,254058
