module tfw (gpu_clk, gpu_rst_n, scan_en, scan_in, scan_out);
 input gpu_clk;
 input gpu_rst_n;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire gated_clock;
 wire low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(gpu_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R flop_0 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop_1 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop_2 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop_3 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R flop_4 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R flop_5 (.CLK(gated_clock), .D(low), .SE(low), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R flop_6 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R flop_7 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R flop_8 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R flop_9 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R flop_10 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R flop_11 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R flop_12 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R flop_13 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R flop_14 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R flop_15 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
