name,figure,value
sheetra_chip,bench_cancel_b_end_ns,4.44253e+06
sheetra_chip,bench_cancel_b_start_ns,4.43879e+06
sheetra_chip,bench_cancel_end_ns,4.43826e+06
sheetra_chip,bench_cancel_start_ns,4.43453e+06
sheetra_chip,bench_capture_end_ns,4.09492e+06
sheetra_chip,bench_capture_start_ns,110512
sheetra_chip,bench_idle_end_ns,58853
sheetra_chip,bench_idle_start_ns,29603
sheetra_chip,bench_pass_cycles,1024
sheetra_chip,cell_area_um2,1.04946e+06
sheetra_chip,core_area_um2,4.17287e+06
sheetra_chip,die_area_um2,7.86802e+06
sheetra_chip,excepted_endpoints,2964
sheetra_chip,exceptions,18
sheetra_chip,hold_slack_ns,0.075017
sheetra_chip,max_delays_ns,20.333
sheetra_chip,period_ns,8.333
sheetra_chip,power_mw,96.5383
sheetra_chip,setup_slack_ns,0.346246
sheetra_chip,synth_cells,47369
sheetra_chip,timed_endpoints,55723
sheetra_chip,wire_length_um,3.8108e+06
sheetra_chip_eco1,bench_cancel_b_end_ns,4.44253e+06
sheetra_chip_eco1,bench_cancel_b_start_ns,4.43879e+06
sheetra_chip_eco1,bench_cancel_end_ns,4.43826e+06
sheetra_chip_eco1,bench_cancel_start_ns,4.43453e+06
sheetra_chip_eco1,bench_capture_end_ns,4.09492e+06
sheetra_chip_eco1,bench_capture_start_ns,110512
sheetra_chip_eco1,bench_idle_end_ns,58853
sheetra_chip_eco1,bench_idle_start_ns,29603
sheetra_chip_eco1,bench_pass_cycles,1024
sheetra_chip_eco1,cell_area_um2,1.04374e+06
sheetra_chip_eco1,core_area_um2,4.17287e+06
sheetra_chip_eco1,die_area_um2,7.86802e+06
sheetra_chip_eco1,excepted_endpoints,2984
sheetra_chip_eco1,exceptions,18
sheetra_chip_eco1,hold_slack_ns,0.075668
sheetra_chip_eco1,max_delays_ns,20.333
sheetra_chip_eco1,period_ns,8.333
sheetra_chip_eco1,power_mw,96.9523
sheetra_chip_eco1,setup_slack_ns,0.251988
sheetra_chip_eco1,synth_cells,47314
sheetra_chip_eco1,timed_endpoints,55719
sheetra_chip_eco1,wire_length_um,3.76091e+06
