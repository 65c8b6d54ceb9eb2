name,figure,value
ncs,bench_full_load_end_ns,414132
ncs,bench_full_load_start_ns,383668
ncs,bench_idle_end_ns,17020
ncs,bench_idle_start_ns,6601
ncs,bench_measure_end_ns,154700
ncs,bench_measure_start_ns,151413
ncs,bench_sss_symbol_cycles,2685
ncs,cell_area_um2,11148.5
ncs,core_area_um2,41296.2
ncs,die_area_um2,42196.9
ncs,excepted_endpoints,526
ncs,exceptions,7
ncs,hold_slack_ns,0.007819
ncs,max_delays_ns,5.94
ncs,period_ns,0.94
ncs,power_mw,61.3626
ncs,setup_slack_ns,0.011986
ncs,synth_cells,58767
ncs,timed_endpoints,79822
ncs,wire_length_um,456906
