name,figure,value
boarfish_rc,bench_latency_cycles,37
boarfish_rc,bench_latency_spread_cycles,0
boarfish_rc,bench_pixels_per_cycle,2
boarfish_rc,cell_area_um2,4643.6
boarfish_rc,core_area_um2,101272
boarfish_rc,die_area_um2,103038
boarfish_rc,excepted_endpoints,608
boarfish_rc,exceptions,34
boarfish_rc,gpixels_per_s,2.12089
boarfish_rc,hold_slack_ns,0.008091
boarfish_rc,max_delays_ns,2.829
boarfish_rc,period_ns,0.943
boarfish_rc,power_mw,209.71
boarfish_rc,setup_slack_ns,0.007021
boarfish_rc,synth_cells,33710
boarfish_rc,timed_endpoints,26584
boarfish_rc,wire_length_um,283155
rc_tile,bench_latency_cycles,4
rc_tile,bench_latency_spread_cycles,0
rc_tile,bench_pixels_per_cycle,1
rc_tile,cell_area_um2,2889.7
rc_tile,core_area_um2,4799.85
rc_tile,die_area_um2,5103.82
rc_tile,excepted_endpoints,0
rc_tile,exceptions,4
rc_tile,hold_slack_ns,0.003095
rc_tile,period_ns,0.943
rc_tile,power_mw,12.6699
rc_tile,setup_slack_ns,0.029251
rc_tile,synth_cells,19773
rc_tile,timed_endpoints,11216
rc_tile,wire_length_um,119969
