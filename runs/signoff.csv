name,figure,value
partinico_pm,bench_acquisition_cycles,5398
partinico_pm,bench_full_end_ns,149523
partinico_pm,bench_full_start_ns,89195
partinico_pm,bench_idle_end_ns,206030
partinico_pm,bench_idle_start_ns,165284
partinico_pm,bench_lane_samples_per_cycle,1
partinico_pm,cell_area_um2,873617
partinico_pm,core_area_um2,5.11347e+06
partinico_pm,die_area_um2,5.29421e+06
partinico_pm,excepted_endpoints,16600
partinico_pm,exceptions,16
partinico_pm,hold_slack_ns,0.079834
partinico_pm,max_delays_ns,26
partinico_pm,period_ns,6.666
partinico_pm,power_mw,204.695
partinico_pm,setup_slack_ns,0.181672
partinico_pm,synth_cells,37403
partinico_pm,timed_endpoints,44866
partinico_pm,wire_length_um,3.94993e+06
partinico_pm12,bench_acquisition_cycles,5398
partinico_pm12,bench_full_end_ns,161522
partinico_pm12,bench_full_start_ns,101194
partinico_pm12,bench_idle_end_ns,217929
partinico_pm12,bench_idle_start_ns,177283
partinico_pm12,bench_lane_samples_per_cycle,1
partinico_pm12,cell_area_um2,990573
partinico_pm12,core_area_um2,7.80426e+06
partinico_pm12,die_area_um2,8.02717e+06
partinico_pm12,excepted_endpoints,18172
partinico_pm12,exceptions,16
partinico_pm12,hold_slack_ns,0.087272
partinico_pm12,max_delays_ns,26
partinico_pm12,period_ns,6.666
partinico_pm12,power_mw,393.41
partinico_pm12,setup_slack_ns,0.163274
partinico_pm12,synth_cells,39533
partinico_pm12,timed_endpoints,50785
partinico_pm12,wire_length_um,5.8775e+06
tracking_lane,bench_acquisition_cycles,5398
tracking_lane,bench_full_end_ns,149523
tracking_lane,bench_full_start_ns,89195
tracking_lane,bench_idle_end_ns,206030
tracking_lane,bench_idle_start_ns,165284
tracking_lane,bench_lane_samples_per_cycle,1
tracking_lane,cell_area_um2,662648
tracking_lane,core_area_um2,767018
tracking_lane,die_area_um2,780419
tracking_lane,excepted_endpoints,0
tracking_lane,exceptions,4
tracking_lane,hold_slack_ns,0.073212
tracking_lane,period_ns,6.666
tracking_lane,power_mw,55.0651
tracking_lane,setup_slack_ns,0.361629
tracking_lane,synth_cells,33225
tracking_lane,timed_endpoints,31730
tracking_lane,wire_length_um,1.4065e+06
tracking_lane_pm12,bench_acquisition_cycles,5398
tracking_lane_pm12,bench_full_end_ns,149523
tracking_lane_pm12,bench_full_start_ns,89195
tracking_lane_pm12,bench_idle_end_ns,206030
tracking_lane_pm12,bench_idle_start_ns,165284
tracking_lane_pm12,bench_lane_samples_per_cycle,1
tracking_lane_pm12,cell_area_um2,676270
tracking_lane_pm12,core_area_um2,766920
tracking_lane_pm12,die_area_um2,781264
tracking_lane_pm12,excepted_endpoints,0
tracking_lane_pm12,exceptions,4
tracking_lane_pm12,hold_slack_ns,0.070554
tracking_lane_pm12,period_ns,6.666
tracking_lane_pm12,power_mw,56.3739
tracking_lane_pm12,setup_slack_ns,0.501915
tracking_lane_pm12,synth_cells,33225
tracking_lane_pm12,timed_endpoints,31730
tracking_lane_pm12,wire_length_um,1.53335e+06
