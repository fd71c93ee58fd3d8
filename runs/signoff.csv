name,figure,value
bewick_cre,bench_cycles_32x32,231
bewick_cre,bench_cycles_4x4,7
bewick_cre,bench_latency,8
bewick_cre,cell_area_um2,6473.4
bewick_cre,core_area_um2,20615.4
bewick_cre,die_area_um2,21252.6
bewick_cre,excepted_endpoints,320
bewick_cre,exceptions,18
bewick_cre,hold_slack_ns,0.00485
bewick_cre,max_delays_ns,5.833
bewick_cre,period_ns,0.833
bewick_cre,power_mw,50.0398
bewick_cre,setup_slack_ns,0.018611
bewick_cre,synth_cells,35834
bewick_cre,timed_endpoints,32638
bewick_cre,wire_length_um,360343
