name,figure,value
tcb_tile,bench_window_end_ns,12553.7
tcb_tile,bench_window_start_ns,3179
tcb_tile,cell_area_um2,3791.92
tcb_tile,core_area_um2,6046.62
tcb_tile,die_area_um2,6387.21
tcb_tile,excepted_endpoints,8
tcb_tile,exceptions,3
tcb_tile,hold_slack_ns,0.002856
tcb_tile,period_ns,0.8889
tcb_tile,power_mw,9.96168
tcb_tile,setup_slack_ns,0.027126
tcb_tile,synth_cells,25429
tcb_tile,timed_endpoints,18349
tcb_tile,wire_length_um,181262
