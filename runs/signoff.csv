name,figure,value
cdr_tile,bench_phase_latency_cycles,12
cdr_tile,bench_words_per_cycle,1
cdr_tile,cell_area_um2,2864.8
cdr_tile,core_area_um2,5176.24
cdr_tile,die_area_um2,5197.49
cdr_tile,excepted_endpoints,0
cdr_tile,exceptions,2
cdr_tile,hold_slack_ns,0.011502
cdr_tile,period_ns,1.2047
cdr_tile,power_mw,3.4221
cdr_tile,setup_slack_ns,0.015698
cdr_tile,synth_cells,22609
cdr_tile,timed_endpoints,8140
cdr_tile,wire_length_um,107304
cdr_top,bench_phase_latency_cycles,12
cdr_top,bench_words_per_cycle,1
cdr_top,cell_area_um2,1757.74
cdr_top,core_area_um2,118060
cdr_top,die_area_um2,118581
cdr_top,excepted_endpoints,482
cdr_top,exceptions,22
cdr_top,hold_slack_ns,0.010159
cdr_top,max_delays_ns,11.2047
cdr_top,period_ns,1.2047
cdr_top,power_mw,60.9814
cdr_top,setup_slack_ns,0.066196
cdr_top,synth_cells,7280
cdr_top,timed_endpoints,11340
cdr_top,wire_length_um,242988
