name,figure,value
tfw,bench_latency_index_to_awvalid,15
tfw,bench_latency_index_to_wvalid,20
tfw,bench_rate_line_strip_n24,3
tfw,bench_rate_list_n16,5.984
tfw,bench_rate_points_n8,1
tfw,bench_rate_strip_13_1_1_1,3
tfw,bench_rate_strip_n16_gaps,4.688
tfw,bench_rate_strip_n4,1
tfw,bench_rate_strip_n40,8
tfw,bench_rate_strip_stride64,12
tfw,bench_triangle_cycles,3
tfw,cell_area_um2,20772.1
tfw,core_area_um2,37132.8
tfw,die_area_um2,38812
tfw,excepted_endpoints,0
tfw,exceptions,1
tfw,hold_slack_ns,0.009625
tfw,period_ns,0.709
tfw,power_mw,330.089
tfw,setup_slack_ns,0.017371
tfw,synth_cells,89826
tfw,timed_endpoints,155788
tfw,wire_length_um,1.00805e+06
tfw_1g5,bench_latency_index_to_awvalid,15
tfw_1g5,bench_latency_index_to_wvalid,20
tfw_1g5,bench_rate_line_strip_n24,3
tfw_1g5,bench_rate_list_n16,5.984
tfw_1g5,bench_rate_points_n8,1
tfw_1g5,bench_rate_strip_13_1_1_1,3
tfw_1g5,bench_rate_strip_n16_gaps,4.688
tfw_1g5,bench_rate_strip_n4,1
tfw_1g5,bench_rate_strip_n40,8
tfw_1g5,bench_rate_strip_stride64,12
tfw_1g5,bench_triangle_cycles,3
tfw_1g5,cell_area_um2,23354.4
tfw_1g5,core_area_um2,37132.8
tfw_1g5,die_area_um2,38812
tfw_1g5,excepted_endpoints,0
tfw_1g5,exceptions,1
tfw_1g5,hold_slack_ns,0.008098
tfw_1g5,period_ns,0.666
tfw_1g5,power_mw,245.229
tfw_1g5,setup_slack_ns,0.004689
tfw_1g5,synth_cells,93281
tfw_1g5,timed_endpoints,158852
tfw_1g5,wire_length_um,1.01739e+06
tfw_revb,bench_latency_index_to_awvalid,15
tfw_revb,bench_latency_index_to_wvalid,20
tfw_revb,bench_rate_line_strip_n24,3
tfw_revb,bench_rate_list_n16,5.984
tfw_revb,bench_rate_points_n8,1
tfw_revb,bench_rate_strip_13_1_1_1,3
tfw_revb,bench_rate_strip_n16_gaps,4.688
tfw_revb,bench_rate_strip_n4,1
tfw_revb,bench_rate_strip_n40,8
tfw_revb,bench_rate_strip_stride64,12
tfw_revb,bench_triangle_cycles,3
tfw_revb,cell_area_um2,20785
tfw_revb,core_area_um2,37132.8
tfw_revb,die_area_um2,38812
tfw_revb,eco_touched_pct,0.195051
tfw_revb,excepted_endpoints,0
tfw_revb,exceptions,1
tfw_revb,hold_slack_ns,0.004599
tfw_revb,period_ns,0.709
tfw_revb,power_mw,330.11
tfw_revb,setup_slack_ns,0.017371
tfw_revb,synth_cells,89826
tfw_revb,timed_endpoints,155788
tfw_revb,wire_length_um,1.00824e+06
