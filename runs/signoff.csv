name,figure,value
meq_tile,bench_error_to_update_clocks,8
meq_tile,bench_sample_to_symbol_clocks,6
meq_tile,bench_symbols_per_clock,8
meq_tile,cell_area_um2,3600.84
meq_tile,core_area_um2,4957.2
meq_tile,die_area_um2,5266.3
meq_tile,excepted_endpoints,0
meq_tile,exceptions,1
meq_tile,hold_slack_ns,0.003895
meq_tile,period_ns,0.727
meq_tile,power_mw,18.1848
meq_tile,setup_slack_ns,0.014917
meq_tile,synth_cells,23841
meq_tile,timed_endpoints,13366
meq_tile,wire_length_um,133586
