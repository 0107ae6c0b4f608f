name,figure,value
beauly_chip,bench_cycles,33838
beauly_chip,bench_msamples_per_s,115.008
beauly_chip,cell_area_um2,2.11582e+06
beauly_chip,core_area_um2,5.56356e+06
beauly_chip,die_area_um2,9.51402e+06
beauly_chip,excepted_endpoints,27444
beauly_chip,exceptions,20
beauly_chip,hold_slack_ns,-0.542367
beauly_chip,max_delays_ns,8
beauly_chip,period_ns,8.695
beauly_chip,power_mw,177.9
beauly_chip,setup_slack_ns,-12.198
beauly_chip,synth_cells,244762
beauly_chip,timed_endpoints,80722
beauly_chip,wire_length_um,1.39188e+07
