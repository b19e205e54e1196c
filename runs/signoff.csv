name,figure,value
txc_tile,bench_all_delta_blocks_per_kcycle,7201
txc_tile,bench_bank_conflicts,3207
txc_tile,bench_blocks_per_kcycle,6850
txc_tile,bench_cycles,19019
txc_tile,bench_window_end_ns,12183
txc_tile,bench_window_start_ns,8926
txc_tile,cell_area_um2,19284.8
txc_tile,core_area_um2,49140.1
txc_tile,die_area_um2,49634.8
txc_tile,excepted_endpoints,1444
txc_tile,exceptions,24
txc_tile,hold_slack_ns,0.007383
txc_tile,max_delays_ns,0.833
txc_tile,period_ns,0.833
txc_tile,power_mw,72.3739
txc_tile,setup_slack_ns,0.009737
txc_tile,synth_cells,107577
txc_tile,timed_endpoints,200120
txc_tile,wire_length_um,1.01472e+06
txc_top,bench_all_delta_blocks_per_kcycle,7201
txc_top,bench_bank_conflicts,3207
txc_top,bench_blocks_per_kcycle,6850
txc_top,bench_cycles,19019
txc_top,bench_window_end_ns,12183
txc_top,bench_window_start_ns,8926
txc_top,cell_area_um2,16208.6
txc_top,core_area_um2,398024
txc_top,die_area_um2,400920
txc_top,excepted_endpoints,4120
txc_top,exceptions,44
txc_top,hold_slack_ns,0.005633
txc_top,max_delays_ns,17.499
txc_top,period_ns,0.833
txc_top,power_mw,42.0187
txc_top,setup_slack_ns,0.02765
txc_top,synth_cells,67755
txc_top,timed_endpoints,193321
txc_top,wire_length_um,1.54468e+06
