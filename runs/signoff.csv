name,figure,value
korat_shr,bench_gate_hold_cycles,72
korat_shr,bench_latency_cycles,29
korat_shr,bench_pixels_per_cycle,2
korat_shr,cell_area_um2,10743.1
korat_shr,core_area_um2,36130.4
korat_shr,core_aspect,4
korat_shr,die_area_um2,38201.9
korat_shr,excepted_endpoints,1535
korat_shr,exceptions,18
korat_shr,hold_slack_ns,0.003906
korat_shr,max_delays_ns,11
korat_shr,period_ns,1
korat_shr,power_mw,65.391
korat_shr,setup_slack_ns,0.01205
korat_shr,synth_cells,69751
korat_shr,timed_endpoints,49277
korat_shr,wire_length_um,338026
korat_shr_rev1,bench_gate_hold_cycles,72
korat_shr_rev1,bench_latency_cycles,29
korat_shr_rev1,bench_pixels_per_cycle,2
korat_shr_rev1,cell_area_um2,10731.3
korat_shr_rev1,core_area_um2,36130.4
korat_shr_rev1,core_aspect,4
korat_shr_rev1,die_area_um2,38201.9
korat_shr_rev1,excepted_endpoints,1535
korat_shr_rev1,exceptions,18
korat_shr_rev1,hold_slack_ns,0.008949
korat_shr_rev1,max_delays_ns,11
korat_shr_rev1,period_ns,1
korat_shr_rev1,power_mw,65.5072
korat_shr_rev1,setup_slack_ns,0.02121
korat_shr_rev1,synth_cells,70202
korat_shr_rev1,timed_endpoints,49277
korat_shr_rev1,wire_length_um,343714
