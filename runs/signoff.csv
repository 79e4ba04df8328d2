name,figure,value
ocmulgee_sdfec,bench_bits_per_cycle,16
ocmulgee_sdfec,bench_latency_cycles,1093
ocmulgee_sdfec,cell_area_um2,8256.67
ocmulgee_sdfec,core_area_um2,27385.1
ocmulgee_sdfec,die_area_um2,28114.8
ocmulgee_sdfec,excepted_endpoints,208
ocmulgee_sdfec,exceptions,15
ocmulgee_sdfec,hold_slack_ns,0.005798
ocmulgee_sdfec,max_delays_ns,1
ocmulgee_sdfec,period_ns,1
ocmulgee_sdfec,power_mw,47.3527
ocmulgee_sdfec,setup_slack_ns,0.064749
ocmulgee_sdfec,synth_cells,60373
ocmulgee_sdfec,throughput_gbps,16
ocmulgee_sdfec,timed_endpoints,34032
ocmulgee_sdfec,wire_length_um,379911
ocmulgee_sdfec_eco1,bench_bits_per_cycle,16
ocmulgee_sdfec_eco1,bench_latency_cycles,1093
ocmulgee_sdfec_eco1,cell_area_um2,8259.86
ocmulgee_sdfec_eco1,core_area_um2,27385.1
ocmulgee_sdfec_eco1,die_area_um2,28114.8
ocmulgee_sdfec_eco1,excepted_endpoints,216
ocmulgee_sdfec_eco1,exceptions,15
ocmulgee_sdfec_eco1,hold_slack_ns,0.006037
ocmulgee_sdfec_eco1,max_delays_ns,1
ocmulgee_sdfec_eco1,period_ns,1
ocmulgee_sdfec_eco1,power_mw,47.3567
ocmulgee_sdfec_eco1,setup_slack_ns,0.064873
ocmulgee_sdfec_eco1,synth_cells,60391
ocmulgee_sdfec_eco1,throughput_gbps,16
ocmulgee_sdfec_eco1,timed_endpoints,34040
ocmulgee_sdfec_eco1,wire_length_um,380648
ocmulgee_sdfec_lp,bench_bits_per_cycle,16
ocmulgee_sdfec_lp,bench_latency_cycles,1093
ocmulgee_sdfec_lp,cell_area_um2,8125.51
ocmulgee_sdfec_lp,core_area_um2,27385.1
ocmulgee_sdfec_lp,die_area_um2,28114.8
ocmulgee_sdfec_lp,excepted_endpoints,216
ocmulgee_sdfec_lp,exceptions,15
ocmulgee_sdfec_lp,hold_slack_ns,0.006792
ocmulgee_sdfec_lp,max_delays_ns,1
ocmulgee_sdfec_lp,period_ns,1
ocmulgee_sdfec_lp,power_mw,40.8165
ocmulgee_sdfec_lp,setup_slack_ns,0.031169
ocmulgee_sdfec_lp,standard_cell_power_mw,28.5031
ocmulgee_sdfec_lp,synth_cells,60391
ocmulgee_sdfec_lp,throughput_gbps,16
ocmulgee_sdfec_lp,timed_endpoints,34040
ocmulgee_sdfec_lp,wire_length_um,383574
ocmulgee_sdfec_r13,bench_bits_per_cycle,16
ocmulgee_sdfec_r13,bench_latency_cycles,1093
ocmulgee_sdfec_r13,cell_area_um2,8115.97
ocmulgee_sdfec_r13,core_area_um2,27385.1
ocmulgee_sdfec_r13,die_area_um2,28114.8
ocmulgee_sdfec_r13,excepted_endpoints,216
ocmulgee_sdfec_r13,exceptions,15
ocmulgee_sdfec_r13,hold_slack_ns,0.007664
ocmulgee_sdfec_r13,max_delays_ns,1
ocmulgee_sdfec_r13,period_ns,1
ocmulgee_sdfec_r13,power_mw,40.5271
ocmulgee_sdfec_r13,setup_slack_ns,0.030513
ocmulgee_sdfec_r13,standard_cell_power_mw,28.2096
ocmulgee_sdfec_r13,synth_cells,60310
ocmulgee_sdfec_r13,throughput_gbps,16
ocmulgee_sdfec_r13,timed_endpoints,34056
ocmulgee_sdfec_r13,wire_length_um,381007
