kind = "block"
kit = "asap7"
cells = 160000                       # ceiling: twice the 80,000-cell estimate

# The 1.5 GHz grade of the block: the same function, outline, pins and port
# budgets as the 1.41 GHz block, with the rules of revision B (hold
# uncertainty 10 ps, transition 80 ps) from the start.

[limits]
ir_drop_pct = 3                      # each rail

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0    # each SRAM at full rate
macro_mw.fakeregfile_64x64 = 2.0

[routing]
top_layer = "M7"                     # M8 and M9 carry power

[timing]
max_slew_ns = 0.080                  # revision B's rule

# CLOCKS
[[timing.clock]]
name = ["gpu_clk"]
modes = ["func"]
period_ns = 0.666                    # 1.5 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 5.0                      # 200 MHz shift
uncertainty_ns = [0.010, 0.025]

# PORT BUDGETS
# The tiler's and L2's delays outside the block are the same in picoseconds
# as at 1.41 GHz.
[[timing.port]]
name = ["vary_*", "topo_*", "resp_*", "gpu_rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_triangle_cycles"     # FIGURE triangle_cycles, 16 components per vertex, 16 lanes
max = 3.0

[[goal]]
figure = "bench_rate_strip_13_1_1_1" # FIGURE rate_strip_13_1_1_1, strips of 16 components split 13, 1, 1 and 1
max = 3.0

[[goal]]
figure = "bench_rate_strip_n40"      # strips of 40 components, ceil(3 x 40 / 16)
max = 8.0

[[goal]]
figure = "bench_rate_strip_n4"       # strips of 4 components, ceil(3 x 4 / 16)
max = 1.0

[[goal]]
figure = "bench_rate_strip_n16_gaps" # the W channel's 4.6875 with stride gaps, within 2%
max = 4.781

[[goal]]
figure = "bench_rate_strip_stride64" # the W channel's 12, within 2%
max = 12.24

[[goal]]
figure = "bench_rate_list_n16"       # the varying port's 6, within 2%
max = 6.12

[[goal]]
figure = "bench_rate_points_n8"      # one point a cycle, within 2%
max = 1.02

[[goal]]
figure = "bench_rate_line_strip_n24" # the pack's 3, within 2%
max = 3.06

# POWER
[[goal]]
figure = "power_mw"                  # workload at 666 ps, SS, with 2 mW added per register file
max = 300.0

# OUTLINE
[[goal]]
figure = "die_area_um2"              # the 1.41 GHz block's frozen outline: 255.52 x 151.894 um
max = 38812
