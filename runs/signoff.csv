name,figure,value
pdcch,bench_decode512_cycles,1245
pdcch,bench_sleep_latency_cycles,2
pdcch,bench_verdict_cycles,28594
pdcch,cell_area_um2,27323.4
pdcch,core_area_um2,64220.5
pdcch,die_area_um2,68466.8
pdcch,excepted_endpoints,1420
pdcch,exceptions,50
pdcch,hold_slack_ns,0.008023
pdcch,max_delays_ns,45.207
pdcch,period_ns,1
pdcch,power_mw,148.739
pdcch,setup_slack_ns,0.042592
pdcch,synth_cells,161958
pdcch,timed_endpoints,165891
pdcch,wire_length_um,1.57909e+06
pdcch-eco1,bench_decode512_cycles,1245
pdcch-eco1,bench_sleep_latency_cycles,2
pdcch-eco1,bench_verdict_cycles,28594
pdcch-eco1,cell_area_um2,27350.3
pdcch-eco1,core_area_um2,64220.5
pdcch-eco1,die_area_um2,68466.8
pdcch-eco1,excepted_endpoints,1420
pdcch-eco1,exceptions,50
pdcch-eco1,hold_slack_ns,0.022991
pdcch-eco1,max_delays_ns,45.207
pdcch-eco1,period_ns,1
pdcch-eco1,power_mw,148.751
pdcch-eco1,setup_slack_ns,0.048037
pdcch-eco1,synth_cells,162020
pdcch-eco1,timed_endpoints,165906
pdcch-eco1,wire_length_um,1.58343e+06
