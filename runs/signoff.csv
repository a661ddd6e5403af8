name,figure,value
ulbf,bench_subcarrier_cycles,8
ulbf,bench_switch_subcarrier_cycles,8
ulbf,bench_window_end_ns,83912
ulbf,bench_window_start_ns,73784
ulbf,cell_area_um2,16720.4
ulbf,core_area_um2,158304
ulbf,die_area_um2,158913
ulbf,excepted_endpoints,20410
ulbf,exceptions,27
ulbf,hold_slack_ns,0.002297
ulbf,max_delays_ns,11
ulbf,period_ns,1
ulbf,power_mw,245.594
ulbf,setup_slack_ns,0.013725
ulbf,synth_cells,115545
ulbf,timed_endpoints,86469
ulbf,wire_length_um,1.16003e+06
ulbf_tile,bench_subcarrier_cycles,8
ulbf_tile,bench_window_end_ns,83912
ulbf_tile,bench_window_start_ns,73784
ulbf_tile,cell_area_um2,6203.95
ulbf_tile,core_area_um2,10730.9
ulbf_tile,die_area_um2,11190.4
ulbf_tile,excepted_endpoints,0
ulbf_tile,exceptions,3
ulbf_tile,hold_slack_ns,0.004998
ulbf_tile,period_ns,1
ulbf_tile,power_mw,16.6783
ulbf_tile,setup_slack_ns,0.008145
ulbf_tile,synth_cells,42584
ulbf_tile,timed_endpoints,28413
ulbf_tile,wire_length_um,210151
