name,figure,value
zlbp,bench_beam_cycles,1024
zlbp,bench_latency_cycles,3245
zlbp,cell_area_um2,21955.2
zlbp,core_area_um2,45722.9
zlbp,die_area_um2,47701.1
zlbp,excepted_endpoints,1684
zlbp,exceptions,12
zlbp,hold_slack_ns,0.003489
zlbp,latency_spread_cycles,0
zlbp,max_delays_ns,10.6944
zlbp,period_ns,0.6944
zlbp,power_mw,70.6823
zlbp,setup_slack_ns,0.030407
zlbp,synth_cells,111983
zlbp,timed_endpoints,139764
zlbp,wire_length_um,794983
zlbp_eco,bench_beam_cycles,1024
zlbp_eco,bench_latency_cycles,3245
zlbp_eco,cell_area_um2,21916.2
zlbp_eco,core_area_um2,45722.9
zlbp_eco,die_area_um2,47701.1
zlbp_eco,excepted_endpoints,1684
zlbp_eco,exceptions,12
zlbp_eco,hold_slack_ns,0.001283
zlbp_eco,latency_spread_cycles,0
zlbp_eco,max_delays_ns,10.6944
zlbp_eco,period_ns,0.6944
zlbp_eco,power_mw,70.6738
zlbp_eco,setup_slack_ns,0.018109
zlbp_eco,synth_cells,111667
zlbp_eco,timed_endpoints,139468
zlbp_eco,wire_length_um,803063
zlbp_pair,bench_beam_cycles,1024
zlbp_pair,bench_latency_cycles,3245
zlbp_pair,cell_area_um2,78.4404
zlbp_pair,core_area_um2,105742
zlbp_pair,die_area_um2,106376
zlbp_pair,excepted_endpoints,16
zlbp_pair,exceptions,8
zlbp_pair,hold_slack_ns,0.01832
zlbp_pair,max_delays_ns,10.6944
zlbp_pair,period_ns,0.6944
zlbp_pair,power_mw,141.506
zlbp_pair,setup_slack_ns,0.021371
zlbp_pair,synth_cells,0
zlbp_pair,timed_endpoints,1726
zlbp_pair,wire_length_um,7577.5
zlbp_pair_eco,bench_beam_cycles,1024
zlbp_pair_eco,bench_latency_cycles,3245
zlbp_pair_eco,cell_area_um2,78.4404
zlbp_pair_eco,core_area_um2,105742
zlbp_pair_eco,die_area_um2,106376
zlbp_pair_eco,excepted_endpoints,16
zlbp_pair_eco,exceptions,8
zlbp_pair_eco,hold_slack_ns,0.016062
zlbp_pair_eco,max_delays_ns,10.6944
zlbp_pair_eco,period_ns,0.6944
zlbp_pair_eco,power_mw,141.488
zlbp_pair_eco,setup_slack_ns,0.024755
zlbp_pair_eco,synth_cells,0
zlbp_pair_eco,timed_endpoints,1726
zlbp_pair_eco,wire_length_um,7579.31
