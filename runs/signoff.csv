name,figure,value
uba,bench_throughput_gbps,49.77
uba,bench_timestamp_latency_cycles,13
uba,cell_area_um2,8490.84
uba,core_area_um2,20692.9
uba,die_area_um2,22021.6
uba,excepted_endpoints,3160
uba,exceptions,49
uba,hold_slack_ns,0.007698
uba,max_delays_ns,17.2505
uba,period_ns,0.9645
uba,power_mw,71.9557
uba,setup_slack_ns,0.036303
uba,synth_cells,55871
uba,timed_endpoints,49715
uba,wire_length_um,480866
uba_eco1,bench_throughput_gbps,49.77
uba_eco1,bench_timestamp_latency_cycles,13
uba_eco1,cell_area_um2,8496.17
uba_eco1,core_area_um2,20692.9
uba_eco1,die_area_um2,22021.6
uba_eco1,excepted_endpoints,3160
uba_eco1,exceptions,49
uba_eco1,hold_slack_ns,0.008171
uba_eco1,max_delays_ns,17.2505
uba_eco1,period_ns,0.9645
uba_eco1,power_mw,71.9583
uba_eco1,setup_slack_ns,0.036229
uba_eco1,synth_cells,55918
uba_eco1,timed_endpoints,49715
uba_eco1,wire_length_um,483432
uba_eco2,bench_throughput_gbps,49.77
uba_eco2,bench_timestamp_latency_cycles,13
uba_eco2,cell_area_um2,8601
uba_eco2,core_area_um2,20692.9
uba_eco2,die_area_um2,22021.6
uba_eco2,excepted_endpoints,3160
uba_eco2,exceptions,49
uba_eco2,hold_slack_ns,0.008176
uba_eco2,max_delays_ns,17.2505
uba_eco2,period_ns,0.9645
uba_eco2,power_mw,71.9603
uba_eco2,setup_slack_ns,0.036229
uba_eco2,synth_cells,55918
uba_eco2,timed_endpoints,49715
uba_eco2,wire_length_um,484046
uba_eco3,bench_throughput_gbps,49.77
uba_eco3,bench_timestamp_latency_cycles,13
uba_eco3,cell_area_um2,8601
uba_eco3,core_area_um2,20692.9
uba_eco3,die_area_um2,22021.6
uba_eco3,excepted_endpoints,3164
uba_eco3,exceptions,49
uba_eco3,hold_slack_ns,0.008179
uba_eco3,max_delays_ns,17.2505
uba_eco3,period_ns,0.9645
uba_eco3,power_mw,71.9619
uba_eco3,setup_slack_ns,0.032835
uba_eco3,synth_cells,59886
uba_eco3,timed_endpoints,49718
uba_eco3,wire_length_um,484829
uba_eco4,bench_throughput_gbps,49.77
uba_eco4,bench_timestamp_latency_cycles,13
uba_eco4,cell_area_um2,11100.4
uba_eco4,core_area_um2,20692.9
uba_eco4,die_area_um2,22021.6
uba_eco4,excepted_endpoints,3164
uba_eco4,exceptions,49
uba_eco4,hold_slack_ns,0.007851
uba_eco4,max_delays_ns,17.2505
uba_eco4,period_ns,0.9645
uba_eco4,power_mw,77.7471
uba_eco4,setup_slack_ns,0.011381
uba_eco4,synth_cells,63122
uba_eco4,timed_endpoints,80553
uba_eco4,wire_length_um,626150
