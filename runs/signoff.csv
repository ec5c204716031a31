name,figure,value
partinico_pm,bench_acquisition_cycles,5398
partinico_pm,bench_full_end_ns,149523
partinico_pm,bench_full_start_ns,89195
partinico_pm,bench_idle_end_ns,206030
partinico_pm,bench_idle_start_ns,165284
partinico_pm,bench_lane_samples_per_cycle,1
partinico_pm,cell_area_um2,902029
partinico_pm,core_area_um2,5.11347e+06
partinico_pm,die_area_um2,5.29421e+06
partinico_pm,excepted_endpoints,16600
partinico_pm,exceptions,16
partinico_pm,hold_slack_ns,0.091717
partinico_pm,max_delays_ns,26
partinico_pm,period_ns,6.666
partinico_pm,power_mw,208.303
partinico_pm,setup_slack_ns,0.242352
partinico_pm,synth_cells,37403
partinico_pm,timed_endpoints,44866
partinico_pm,wire_length_um,3.92295e+06
partinico_pm12,bench_acquisition_cycles,5398
partinico_pm12,bench_full_end_ns,161522
partinico_pm12,bench_full_start_ns,101194
partinico_pm12,bench_idle_end_ns,217929
partinico_pm12,bench_idle_start_ns,177283
partinico_pm12,bench_lane_samples_per_cycle,1
partinico_pm12,cell_area_um2,1.02523e+06
partinico_pm12,core_area_um2,7.80426e+06
partinico_pm12,die_area_um2,8.02717e+06
partinico_pm12,excepted_endpoints,18172
partinico_pm12,exceptions,16
partinico_pm12,hold_slack_ns,0.064307
partinico_pm12,max_delays_ns,26
partinico_pm12,period_ns,6.666
partinico_pm12,power_mw,390.46
partinico_pm12,setup_slack_ns,0.366611
partinico_pm12,synth_cells,39533
partinico_pm12,timed_endpoints,50785
partinico_pm12,wire_length_um,5.87802e+06
tracking_lane,bench_acquisition_cycles,5398
tracking_lane,bench_full_end_ns,149523
tracking_lane,bench_full_start_ns,89195
tracking_lane,bench_idle_end_ns,206030
tracking_lane,bench_idle_start_ns,165284
tracking_lane,bench_lane_samples_per_cycle,1
tracking_lane,cell_area_um2,670247
tracking_lane,core_area_um2,767018
tracking_lane,die_area_um2,780419
tracking_lane,excepted_endpoints,0
tracking_lane,exceptions,4
tracking_lane,hold_slack_ns,0.063286
tracking_lane,period_ns,6.666
tracking_lane,power_mw,55.9178
tracking_lane,setup_slack_ns,0.406357
tracking_lane,synth_cells,33225
tracking_lane,timed_endpoints,31730
tracking_lane,wire_length_um,1.41054e+06
tracking_lane_pm12,bench_acquisition_cycles,5398
tracking_lane_pm12,bench_full_end_ns,149523
tracking_lane_pm12,bench_full_start_ns,89195
tracking_lane_pm12,bench_idle_end_ns,206030
tracking_lane_pm12,bench_idle_start_ns,165284
tracking_lane_pm12,bench_lane_samples_per_cycle,1
tracking_lane_pm12,cell_area_um2,669967
tracking_lane_pm12,core_area_um2,715971
tracking_lane_pm12,die_area_um2,729561
tracking_lane_pm12,excepted_endpoints,0
tracking_lane_pm12,exceptions,4
tracking_lane_pm12,hold_slack_ns,0.073915
tracking_lane_pm12,period_ns,6.666
tracking_lane_pm12,power_mw,55.9637
tracking_lane_pm12,setup_slack_ns,0.265759
tracking_lane_pm12,synth_cells,33225
tracking_lane_pm12,timed_endpoints,31730
tracking_lane_pm12,wire_length_um,1.42248e+06
