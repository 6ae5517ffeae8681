module tfw (
    input  logic         gpu_clk,
    input  logic         gpu_rst_n,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic         vary_valid,
    input  logic [255:0] vary_data,
    input  logic [4:0]   vary_slot,
    input  logic         vary_last,
    output logic         vary_ready,

    input  logic         topo_valid,
    input  logic [63:0]  topo_data,
    output logic         topo_ready,

    output logic         resp_valid,
    output logic [63:0]  resp_data,
    input  logic         resp_ready,

    output logic         axi_awvalid,
    output logic [39:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic [1:0]   axi_awid,
    output logic [3:0]   axi_awcache,
    output logic [2:0]   axi_awprot,
    input  logic         axi_awready,

    input  logic         axi_bvalid,
    input  logic [1:0]   axi_bresp,
    input  logic [1:0]   axi_bid,
    output logic         axi_bready,

    output logic         axi_wvalid,
    output logic [511:0] axi_wdata,
    output logic [63:0]  axi_wstrb,
    output logic         axi_wlast,
    input  logic         axi_wready
);

    // DESIGN
    // The bench sees the design's outputs only.
    tfw_design u_design (.*);

    // MUTANT
    logic [15:0]  mutant_scan_out;
    logic         mutant_vary_ready;
    logic         mutant_topo_ready;
    logic         mutant_resp_valid;
    logic [63:0]  mutant_resp_data;
    logic         mutant_axi_awvalid;
    logic [39:0]  mutant_axi_awaddr;
    logic [7:0]   mutant_axi_awlen;
    logic [2:0]   mutant_axi_awsize;
    logic [1:0]   mutant_axi_awburst;
    logic [1:0]   mutant_axi_awid;
    logic [3:0]   mutant_axi_awcache;
    logic [2:0]   mutant_axi_awprot;
    logic         mutant_axi_bready;
    logic         mutant_axi_wvalid;
    logic [511:0] mutant_axi_wdata;
    logic [63:0]  mutant_axi_wstrb;
    logic         mutant_axi_wlast;

    tfw_mutant u_mutant (
        .gpu_clk    (gpu_clk),
        .gpu_rst_n  (gpu_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (mutant_scan_out),
        .vary_valid (vary_valid),
        .vary_data  (vary_data),
        .vary_slot  (vary_slot),
        .vary_last  (vary_last),
        .vary_ready (mutant_vary_ready),
        .topo_valid (topo_valid),
        .topo_data  (topo_data),
        .topo_ready (mutant_topo_ready),
        .resp_valid (mutant_resp_valid),
        .resp_data  (mutant_resp_data),
        .resp_ready (resp_ready),
        .axi_awvalid(mutant_axi_awvalid),
        .axi_awaddr (mutant_axi_awaddr),
        .axi_awlen  (mutant_axi_awlen),
        .axi_awsize (mutant_axi_awsize),
        .axi_awburst(mutant_axi_awburst),
        .axi_awid   (mutant_axi_awid),
        .axi_awcache(mutant_axi_awcache),
        .axi_awprot (mutant_axi_awprot),
        .axi_awready(axi_awready),
        .axi_bvalid (axi_bvalid),
        .axi_bresp  (axi_bresp),
        .axi_bid    (axi_bid),
        .axi_bready (mutant_axi_bready),
        .axi_wvalid (mutant_axi_wvalid),
        .axi_wdata  (mutant_axi_wdata),
        .axi_wstrb  (mutant_axi_wstrb),
        .axi_wlast  (mutant_axi_wlast),
        .axi_wready (axi_wready)
    );

    // COMPARE
    // Outputs are sampled on the falling edge, half a cycle after the
    // registers that drive them, and the first difference stops the run.
    int cycles = 0;

    always @(negedge gpu_clk) begin
        string differs;
        differs = "";
        if (scan_out !== mutant_scan_out)
            differs = {differs, " scan_out"};
        if (vary_ready !== mutant_vary_ready)
            differs = {differs, " vary_ready"};
        if (topo_ready !== mutant_topo_ready)
            differs = {differs, " topo_ready"};
        if (resp_valid !== mutant_resp_valid)
            differs = {differs, " resp_valid"};
        if (resp_data !== mutant_resp_data)
            differs = {differs, " resp_data"};
        if (axi_awvalid !== mutant_axi_awvalid)
            differs = {differs, " axi_awvalid"};
        if (axi_awaddr !== mutant_axi_awaddr)
            differs = {differs, " axi_awaddr"};
        if (axi_awlen !== mutant_axi_awlen)
            differs = {differs, " axi_awlen"};
        if (axi_awsize !== mutant_axi_awsize)
            differs = {differs, " axi_awsize"};
        if (axi_awburst !== mutant_axi_awburst)
            differs = {differs, " axi_awburst"};
        if (axi_awid !== mutant_axi_awid)
            differs = {differs, " axi_awid"};
        if (axi_awcache !== mutant_axi_awcache)
            differs = {differs, " axi_awcache"};
        if (axi_awprot !== mutant_axi_awprot)
            differs = {differs, " axi_awprot"};
        if (axi_bready !== mutant_axi_bready)
            differs = {differs, " axi_bready"};
        if (axi_wvalid !== mutant_axi_wvalid)
            differs = {differs, " axi_wvalid"};
        if (axi_wdata !== mutant_axi_wdata)
            differs = {differs, " axi_wdata"};
        if (axi_wstrb !== mutant_axi_wstrb)
            differs = {differs, " axi_wstrb"};
        if (axi_wlast !== mutant_axi_wlast)
            differs = {differs, " axi_wlast"};
        if (differs != "") begin
            $display("MUTANT DIFFERS at cycle %0d:%s", cycles, differs);
            $fatal(1, "mutant differs from the design");
        end
        cycles++;
    end

    final
        $display("SIDE BY SIDE %0d cycles compared", cycles);

endmodule
