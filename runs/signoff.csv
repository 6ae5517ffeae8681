name,figure,value
tfw,bench_latency_index_to_awvalid,16
tfw,bench_latency_index_to_wvalid,22
tfw,bench_rate_line_strip_n24,3
tfw,bench_rate_list_n16,5.347
tfw,bench_rate_points_n8,1.056
tfw,bench_rate_strip_13_1_1_1,2.733
tfw,bench_rate_strip_n16_gaps,5.115
tfw,bench_rate_strip_n4,1.014
tfw,bench_rate_strip_n40,8.097
tfw,bench_rate_strip_stride64,12.6
tfw,bench_triangle_cycles,2.99
tfw,cell_area_um2,21278.1
tfw,core_area_um2,37132.8
tfw,die_area_um2,38812
tfw,excepted_endpoints,0
tfw,exceptions,1
tfw,hold_slack_ns,0.007943
tfw,period_ns,0.709
tfw,power_mw,336.511
tfw,setup_slack_ns,0.013075
tfw,synth_cells,88602
tfw,timed_endpoints,156210
tfw,wire_length_um,1.11871e+06
