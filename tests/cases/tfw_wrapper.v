// A top that holds the block as one cell, for timing its hand-off views.
module tfw_wrapper (gpu_clk, gpu_rst_n, scan_en, scan_in, scan_out,
    vary_valid, vary_data, vary_slot, vary_last, vary_ready,
    topo_valid, topo_data, topo_ready,
    resp_valid, resp_data, resp_ready,
    axi_awvalid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache, axi_awprot, axi_awready,
    axi_bvalid, axi_bresp, axi_bid, axi_bready,
    axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_wready);
 input gpu_clk;
 input gpu_rst_n;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input vary_valid;
 input [255:0] vary_data;
 input [4:0] vary_slot;
 input vary_last;
 output vary_ready;
 input topo_valid;
 input [63:0] topo_data;
 output topo_ready;
 output resp_valid;
 output [63:0] resp_data;
 input resp_ready;
 output axi_awvalid;
 output [39:0] axi_awaddr;
 output [7:0] axi_awlen;
 output [2:0] axi_awsize;
 output [1:0] axi_awburst;
 output [1:0] axi_awid;
 output [3:0] axi_awcache;
 output [2:0] axi_awprot;
 input axi_awready;
 input axi_bvalid;
 input [1:0] axi_bresp;
 input [1:0] axi_bid;
 output axi_bready;
 output axi_wvalid;
 output [511:0] axi_wdata;
 output [63:0] axi_wstrb;
 output axi_wlast;
 input axi_wready;

 wire topo_valid_launched;
 wire topo_ready_block;

 // Register into the block's topology valid
 DFFHQNx1_ASAP7_75t_R launch (.CLK(gpu_clk),
    .D(topo_valid),
    .QN(topo_valid_launched));

 // Register behind the block's topology ready
 DFFHQNx1_ASAP7_75t_R capture (.CLK(gpu_clk),
    .D(topo_ready_block),
    .QN(topo_ready));

 tfw u_tfw (.gpu_clk(gpu_clk),
    .gpu_rst_n(gpu_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vary_valid(vary_valid),
    .vary_data(vary_data),
    .vary_slot(vary_slot),
    .vary_last(vary_last),
    .vary_ready(vary_ready),
    .topo_valid(topo_valid_launched),
    .topo_data(topo_data),
    .topo_ready(topo_ready_block),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awid(axi_awid),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awready(axi_awready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bid(axi_bid),
    .axi_bready(axi_bready),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wready(axi_wready));
endmodule
