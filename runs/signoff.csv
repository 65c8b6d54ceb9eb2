name,figure,value
ncs,bench_full_load_end_ns,414132
ncs,bench_full_load_start_ns,383668
ncs,bench_idle_end_ns,17020
ncs,bench_idle_start_ns,6601
ncs,bench_measure_end_ns,154700
ncs,bench_measure_start_ns,151413
ncs,bench_sss_symbol_cycles,2685
ncs,cell_area_um2,11172.3
ncs,core_area_um2,41296.2
ncs,die_area_um2,42196.9
ncs,excepted_endpoints,540
ncs,exceptions,7
ncs,hold_slack_ns,0.008068
ncs,max_delays_ns,5.94
ncs,period_ns,0.94
ncs,power_mw,46.6269
ncs,setup_slack_ns,0.112648
ncs,synth_cells,60057
ncs,timed_endpoints,79848
ncs,wire_length_um,463709
ncs_1g2,bench_full_load_end_ns,367382
ncs_1g2,bench_full_load_start_ns,340353
ncs_1g2,bench_idle_end_ns,15118
ncs_1g2,bench_idle_start_ns,5874
ncs_1g2,bench_measure_end_ns,137281
ncs_1g2,bench_measure_start_ns,134364
ncs_1g2,bench_sss_symbol_cycles,2685
ncs_1g2,cell_area_um2,11172.3
ncs_1g2,core_area_um2,41296.2
ncs_1g2,die_area_um2,42196.9
ncs_1g2,excepted_endpoints,540
ncs_1g2,exceptions,7
ncs_1g2,hold_slack_ns,0.008068
ncs_1g2,max_delays_ns,5.833
ncs_1g2,period_ns,0.833
ncs_1g2,power_mw,48.1184
ncs_1g2,setup_slack_ns,0.010957
ncs_1g2,synth_cells,60057
ncs_1g2,timed_endpoints,79848
ncs_1g2,wire_length_um,463709
