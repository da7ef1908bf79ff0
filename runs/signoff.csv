name,figure,value
zlbp,bench_beam_cycles,1024
zlbp,bench_latency_cycles,3245
zlbp,cell_area_um2,21775.6
zlbp,core_area_um2,45722.9
zlbp,die_area_um2,47701.1
zlbp,excepted_endpoints,1556
zlbp,exceptions,12
zlbp,hold_slack_ns,0.008941
zlbp,latency_spread_cycles,0
zlbp,max_delays_ns,10.6944
zlbp,period_ns,0.6944
zlbp,power_mw,70.5282
zlbp,setup_slack_ns,0.026122
zlbp,synth_cells,111031
zlbp,timed_endpoints,138496
zlbp,wire_length_um,791293
