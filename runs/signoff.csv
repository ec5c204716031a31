name,figure,value
partinico_pm,bench_acquisition_cycles,5398
partinico_pm,bench_full_end_ns,149523
partinico_pm,bench_full_start_ns,89195
partinico_pm,bench_idle_end_ns,206030
partinico_pm,bench_idle_start_ns,165284
partinico_pm,bench_lane_samples_per_cycle,1
partinico_pm,cell_area_um2,903272
partinico_pm,core_area_um2,5.11347e+06
partinico_pm,die_area_um2,5.29421e+06
partinico_pm,excepted_endpoints,16616
partinico_pm,exceptions,16
partinico_pm,hold_slack_ns,0.089433
partinico_pm,max_delays_ns,26
partinico_pm,period_ns,6.666
partinico_pm,power_mw,211.333
partinico_pm,setup_slack_ns,0.122763
partinico_pm,synth_cells,37628
partinico_pm,timed_endpoints,44674
partinico_pm,wire_length_um,3.95731e+06
partinico_pm12,bench_acquisition_cycles,5398
partinico_pm12,bench_full_end_ns,161522
partinico_pm12,bench_full_start_ns,101194
partinico_pm12,bench_idle_end_ns,217929
partinico_pm12,bench_idle_start_ns,177283
partinico_pm12,bench_lane_samples_per_cycle,1
partinico_pm12,cell_area_um2,1.02761e+06
partinico_pm12,core_area_um2,7.80426e+06
partinico_pm12,die_area_um2,8.02717e+06
partinico_pm12,excepted_endpoints,18188
partinico_pm12,exceptions,16
partinico_pm12,hold_slack_ns,0.07026
partinico_pm12,max_delays_ns,26
partinico_pm12,period_ns,6.666
partinico_pm12,power_mw,390.512
partinico_pm12,setup_slack_ns,0.309253
partinico_pm12,synth_cells,39890
partinico_pm12,timed_endpoints,50593
partinico_pm12,wire_length_um,5.86114e+06
tracking_lane,bench_acquisition_cycles,5398
tracking_lane,bench_full_end_ns,149523
tracking_lane,bench_full_start_ns,89195
tracking_lane,bench_idle_end_ns,206030
tracking_lane,bench_idle_start_ns,165284
tracking_lane,bench_lane_samples_per_cycle,1
tracking_lane,cell_area_um2,683314
tracking_lane,core_area_um2,768961
tracking_lane,die_area_um2,782387
tracking_lane,excepted_endpoints,0
tracking_lane,exceptions,4
tracking_lane,hold_slack_ns,0.071713
tracking_lane,period_ns,6.666
tracking_lane,power_mw,56.7385
tracking_lane,setup_slack_ns,0.575197
tracking_lane,synth_cells,33210
tracking_lane,timed_endpoints,31774
tracking_lane,wire_length_um,1.47646e+06
tracking_lane_pm12,bench_acquisition_cycles,5398
tracking_lane_pm12,bench_full_end_ns,149523
tracking_lane_pm12,bench_full_start_ns,89195
tracking_lane_pm12,bench_idle_end_ns,206030
tracking_lane_pm12,bench_idle_start_ns,165284
tracking_lane_pm12,bench_lane_samples_per_cycle,1
tracking_lane_pm12,cell_area_um2,670773
tracking_lane_pm12,core_area_um2,717686
tracking_lane_pm12,die_area_um2,731301
tracking_lane_pm12,excepted_endpoints,0
tracking_lane_pm12,exceptions,4
tracking_lane_pm12,hold_slack_ns,0.081917
tracking_lane_pm12,period_ns,6.666
tracking_lane_pm12,power_mw,55.9114
tracking_lane_pm12,setup_slack_ns,0.267254
tracking_lane_pm12,synth_cells,33210
tracking_lane_pm12,timed_endpoints,31774
tracking_lane_pm12,wire_length_um,1.41739e+06
