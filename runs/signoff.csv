name,figure,value
jst,bench_edges_per_cycle,1
jst,bench_trigger_latency_cycles,10
jst,cell_area_um2,4837.99
jst,core_area_um2,15256.5
jst,die_area_um2,16803.2
jst,excepted_endpoints,1076
jst,exceptions,9
jst,hold_slack_ns,0.013084
jst,max_delays_ns,0.8
jst,period_ns,1
jst,power_mw,74.3056
jst,setup_slack_ns,0.02933
jst,synth_cells,29841
jst,timed_endpoints,20330
jst,wire_length_um,174799
jst_fast,bench_edges_per_cycle,1
jst_fast,bench_trigger_latency_cycles,10
jst_fast,cell_area_um2,4886.09
jst_fast,core_area_um2,15256.5
jst_fast,die_area_um2,16803.2
jst_fast,excepted_endpoints,1076
jst_fast,exceptions,9
jst_fast,hold_slack_ns,0.013664
jst_fast,max_delays_ns,0.8
jst_fast,period_ns,0.909
jst_fast,power_mw,81.9002
jst_fast,setup_slack_ns,0.030221
jst_fast,synth_cells,29922
jst_fast,timed_endpoints,20470
jst_fast,wire_length_um,176565
jst_fast_realign,bench_edges_per_cycle,1
jst_fast_realign,bench_trigger_latency_cycles,10
jst_fast_realign,cell_area_um2,4862.3
jst_fast_realign,core_area_um2,15256.5
jst_fast_realign,die_area_um2,16803.2
jst_fast_realign,excepted_endpoints,1076
jst_fast_realign,exceptions,9
jst_fast_realign,hold_slack_ns,0.012081
jst_fast_realign,max_delays_ns,0.8
jst_fast_realign,period_ns,0.909
jst_fast_realign,power_mw,81.7882
jst_fast_realign,setup_slack_ns,0.031802
jst_fast_realign,synth_cells,29818
jst_fast_realign,timed_endpoints,20470
jst_fast_realign,wire_length_um,176555
jst_holdoff,bench_edges_per_cycle,1
jst_holdoff,bench_trigger_latency_cycles,10
jst_holdoff,cell_area_um2,4861.38
jst_holdoff,core_area_um2,15256.5
jst_holdoff,die_area_um2,16803.2
jst_holdoff,excepted_endpoints,1076
jst_holdoff,exceptions,9
jst_holdoff,hold_slack_ns,0.013012
jst_holdoff,max_delays_ns,0.8
jst_holdoff,period_ns,1
jst_holdoff,power_mw,74.3339
jst_holdoff,setup_slack_ns,0.02933
jst_holdoff,synth_cells,30077
jst_holdoff,timed_endpoints,20462
jst_holdoff,wire_length_um,177543
jst_realign,bench_edges_per_cycle,1
jst_realign,bench_trigger_latency_cycles,10
jst_realign,cell_area_um2,4843.62
jst_realign,core_area_um2,15256.5
jst_realign,die_area_um2,16803.2
jst_realign,excepted_endpoints,1076
jst_realign,exceptions,9
jst_realign,hold_slack_ns,0.009486
jst_realign,max_delays_ns,0.8
jst_realign,period_ns,1
jst_realign,power_mw,74.3981
jst_realign,setup_slack_ns,0.031161
jst_realign,synth_cells,29818
jst_realign,timed_endpoints,20470
jst_realign,wire_length_um,174907
jst_single,bench_edges_per_cycle,1
jst_single,bench_trigger_latency_cycles,10
jst_single,cell_area_um2,4947.99
jst_single,core_area_um2,15256.5
jst_single,die_area_um2,16803.2
jst_single,excepted_endpoints,1076
jst_single,exceptions,9
jst_single,hold_slack_ns,0.013026
jst_single,max_delays_ns,0.8
jst_single,period_ns,1
jst_single,power_mw,74.3371
jst_single,setup_slack_ns,0.029054
jst_single,synth_cells,29922
jst_single,timed_endpoints,20470
jst_single,wire_length_um,178174
jst_spares,bench_edges_per_cycle,1
jst_spares,bench_trigger_latency_cycles,10
jst_spares,cell_area_um2,4947.99
jst_spares,core_area_um2,15256.5
jst_spares,die_area_um2,16803.2
jst_spares,excepted_endpoints,1076
jst_spares,exceptions,9
jst_spares,hold_slack_ns,0.013017
jst_spares,max_delays_ns,0.8
jst_spares,period_ns,1
jst_spares,power_mw,74.3353
jst_spares,setup_slack_ns,0.029054
jst_spares,synth_cells,30077
jst_spares,timed_endpoints,20462
jst_spares,wire_length_um,177933
