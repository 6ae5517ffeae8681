create_clock -name gpu_clk -period 709 [get_ports gpu_clk]
set_propagated_clock [get_clocks gpu_clk]
