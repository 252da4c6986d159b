name,figure,value
teg_chip,bench_latency_samples,27
teg_chip,bench_msps,100
teg_chip,cell_area_um2,264549
teg_chip,core_area_um2,9.0087e+06
teg_chip,die_area_um2,1.38034e+07
teg_chip,excepted_endpoints,754
teg_chip,exceptions,49
teg_chip,hold_slack_ns,0.08266
teg_chip,max_delays_ns,8.5
teg_chip,period_ns,8.5
teg_chip,power_mw,227.673
teg_chip,setup_slack_ns,0.24132
teg_chip,synth_cells,7654
teg_chip,timed_endpoints,10850
teg_chip,wire_length_um,1.46773e+06
teg_target,bench_latency_samples,27
teg_target,bench_msps,100
teg_target,cell_area_um2,450612
teg_target,core_area_um2,1.39319e+06
teg_target,die_area_um2,1.406e+06
teg_target,excepted_endpoints,0
teg_target,exceptions,3
teg_target,hold_slack_ns,0.069109
teg_target,period_ns,8.5
teg_target,power_mw,29.2975
teg_target,setup_slack_ns,0.137915
teg_target,synth_cells,34090
teg_target,timed_endpoints,12354
teg_target,wire_length_um,1.16553e+06
