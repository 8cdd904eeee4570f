name,figure,value
rcal,bench_burst_end_ns,196850
rcal,bench_burst_start_ns,189707
rcal,bench_cycles,27779
rcal,bench_latency_cycles,13
rcal,bench_points_per_cycle,4
rcal,bench_workload_end_ns,198415
rcal,bench_workload_start_ns,164553
rcal,cell_area_um2,836907
rcal,core_area_um2,3.48034e+06
rcal,die_area_um2,3.56269e+06
rcal,excepted_endpoints,654
rcal,exceptions,16
rcal,hold_slack_ns,0.005696
rcal,max_delays_ns,67.143
rcal,period_ns,7.143
rcal,power_mw,156.04
rcal,setup_slack_ns,0.128416
rcal,synth_cells,43903
rcal,timed_endpoints,35457
rcal,wire_length_um,3.84196e+06
rcal_revb,bench_burst_end_ns,196850
rcal_revb,bench_burst_start_ns,189707
rcal_revb,bench_cycles,27779
rcal_revb,bench_latency_cycles,13
rcal_revb,bench_points_per_cycle,4
rcal_revb,bench_workload_end_ns,198415
rcal_revb,bench_workload_start_ns,164553
rcal_revb,cell_area_um2,846229
rcal_revb,core_area_um2,3.48034e+06
rcal_revb,die_area_um2,3.56269e+06
rcal_revb,eco_cells,538
rcal_revb,excepted_endpoints,654
rcal_revb,exceptions,16
rcal_revb,hold_slack_ns,0.008226
rcal_revb,max_delays_ns,67.143
rcal_revb,period_ns,7.143
rcal_revb,power_mw,158.287
rcal_revb,setup_slack_ns,0.128416
rcal_revb,synth_cells,43903
rcal_revb,timed_endpoints,35457
rcal_revb,wire_length_um,4.07843e+06
rcal_revc,bench_burst_end_ns,196850
rcal_revc,bench_burst_start_ns,189707
rcal_revc,bench_cycles,27779
rcal_revc,bench_latency_cycles,13
rcal_revc,bench_points_per_cycle,4
rcal_revc,bench_workload_end_ns,198415
rcal_revc,bench_workload_start_ns,164553
rcal_revc,cell_area_um2,848985
rcal_revc,core_area_um2,3.48034e+06
rcal_revc,die_area_um2,3.56269e+06
rcal_revc,eco_cells,274
rcal_revc,excepted_endpoints,654
rcal_revc,exceptions,16
rcal_revc,hold_slack_ns,0.008387
rcal_revc,max_delays_ns,67.143
rcal_revc,period_ns,7.143
rcal_revc,power_mw,158.597
rcal_revc,setup_slack_ns,0.128416
rcal_revc,synth_cells,44123
rcal_revc,timed_endpoints,35457
rcal_revc,wire_length_um,4.10048e+06
