name,figure,value
tfw,bench_latency_index_to_awvalid,15
tfw,bench_latency_index_to_wvalid,20
tfw,bench_rate_line_strip_n24,3
tfw,bench_rate_list_n16,6.047
tfw,bench_rate_points_n8,1
tfw,bench_rate_strip_13_1_1_1,3
tfw,bench_rate_strip_n16_gaps,4.688
tfw,bench_rate_strip_n4,1
tfw,bench_rate_strip_n40,8
tfw,bench_rate_strip_stride64,12
tfw,bench_triangle_cycles,3
tfw,cell_area_um2,20790.6
tfw,core_area_um2,37132.8
tfw,die_area_um2,38812
tfw,excepted_endpoints,0
tfw,exceptions,1
tfw,hold_slack_ns,0.009194
tfw,period_ns,0.709
tfw,power_mw,331.338
tfw,setup_slack_ns,0.012135
tfw,synth_cells,89560
tfw,timed_endpoints,155145
tfw,wire_length_um,999280
tfw_1g5,bench_latency_index_to_awvalid,15
tfw_1g5,bench_latency_index_to_wvalid,20
tfw_1g5,bench_rate_line_strip_n24,3
tfw_1g5,bench_rate_list_n16,6.047
tfw_1g5,bench_rate_points_n8,1
tfw_1g5,bench_rate_strip_13_1_1_1,3
tfw_1g5,bench_rate_strip_n16_gaps,4.688
tfw_1g5,bench_rate_strip_n4,1
tfw_1g5,bench_rate_strip_n40,8
tfw_1g5,bench_rate_strip_stride64,12
tfw_1g5,bench_triangle_cycles,3
tfw_1g5,cell_area_um2,23306.1
tfw_1g5,core_area_um2,37132.8
tfw_1g5,die_area_um2,38812
tfw_1g5,excepted_endpoints,0
tfw_1g5,exceptions,1
tfw_1g5,hold_slack_ns,0.001704
tfw_1g5,period_ns,0.666
tfw_1g5,power_mw,246.333
tfw_1g5,setup_slack_ns,0.013482
tfw_1g5,synth_cells,93035
tfw_1g5,timed_endpoints,157528
tfw_1g5,wire_length_um,1.02134e+06
tfw_revb,bench_latency_index_to_awvalid,15
tfw_revb,bench_latency_index_to_wvalid,20
tfw_revb,bench_rate_line_strip_n24,3
tfw_revb,bench_rate_list_n16,6.047
tfw_revb,bench_rate_points_n8,1
tfw_revb,bench_rate_strip_13_1_1_1,3
tfw_revb,bench_rate_strip_n16_gaps,4.688
tfw_revb,bench_rate_strip_n4,1
tfw_revb,bench_rate_strip_n40,8
tfw_revb,bench_rate_strip_stride64,12
tfw_revb,bench_triangle_cycles,3
tfw_revb,cell_area_um2,20822.2
tfw_revb,core_area_um2,37132.8
tfw_revb,die_area_um2,38812
tfw_revb,eco_touched_pct,0.44881
tfw_revb,excepted_endpoints,0
tfw_revb,exceptions,1
tfw_revb,hold_slack_ns,0.004217
tfw_revb,period_ns,0.709
tfw_revb,power_mw,331.418
tfw_revb,setup_slack_ns,0.012171
tfw_revb,synth_cells,89560
tfw_revb,timed_endpoints,155145
tfw_revb,wire_length_um,999630
