module writeout_drained (
    input  logic              clock,
    input  logic              reset_pin,
    input  logic [3:0][39:2]  buffer_base,
    input  logic              marker_valid,
    input  logic [2:0]        marker_kind,
    input  logic [7:0]        marker_counter,
    input  logic [47:0]       marker_value,
    input  logic [3:0][5:0]   entry_committed,
    input  logic [3:0]        entry_pending,
    input  logic [3:0][6:0]   scan_skip,
    input  logic [3:0]        scan_first,
    input  logic [15:0]       read_dword_valid,
    input  logic [1:0][511:0] read_data,
    input  logic              axi_awready,
    input  logic              axi_wready,
    input  logic              axi_bvalid,
    input  logic [1:0]        axi_bresp,
    input  logic [1:0]        axi_bid,
    input  logic              resp_ready
);

    logic reset;
    logic started;

    proof_clock u_clock (.clock(clock), .reset_pin(reset_pin), .reset(reset), .started(started));

    // UNIT
    // The queue side is free. Scan is held off, as in function.
    logic [3:0][4:0]  scan_entry;
    logic             read_valid;
    logic [1:0]       read_buffer;
    logic [4:0]       read_entry;
    logic             marker_credit_return;
    logic             end_done;
    logic             axi_awvalid;
    logic [39:0]      axi_awaddr;
    logic [7:0]       axi_awlen;
    logic [2:0]       axi_awsize;
    logic [1:0]       axi_awburst;
    logic [1:0]       axi_awid;
    logic [3:0]       axi_awcache;
    logic [2:0]       axi_awprot;
    logic             axi_wvalid;
    logic [511:0]     axi_wdata;
    logic [63:0]      axi_wstrb;
    logic             axi_wlast;
    logic             axi_bready;
    logic             resp_valid;
    logic [63:0]      resp_data;

    tfw_writeout u_writeout (
        .clock               (clock),
        .reset               (reset),
        .port_reset          (reset_pin),
        .pin_reset           (reset_pin),
        .scan_enable         (1'b0),
        .buffer_base         (buffer_base),
        .marker_valid        (marker_valid),
        .marker_kind         (marker_kind),
        .marker_counter      (marker_counter),
        .marker_value        (marker_value),
        .entry_committed     (entry_committed),
        .entry_pending       (entry_pending),
        .scan_entry          (scan_entry),
        .scan_skip           (scan_skip),
        .scan_first          (scan_first),
        .read_valid          (read_valid),
        .read_buffer         (read_buffer),
        .read_entry          (read_entry),
        .read_dword_valid    (read_dword_valid),
        .read_data           (read_data),
        .marker_credit_return(marker_credit_return),
        .end_done            (end_done),
        .axi_awvalid         (axi_awvalid),
        .axi_awready         (axi_awready),
        .axi_awaddr          (axi_awaddr),
        .axi_awlen           (axi_awlen),
        .axi_awsize          (axi_awsize),
        .axi_awburst         (axi_awburst),
        .axi_awid            (axi_awid),
        .axi_awcache         (axi_awcache),
        .axi_awprot          (axi_awprot),
        .axi_wvalid          (axi_wvalid),
        .axi_wready          (axi_wready),
        .axi_wdata           (axi_wdata),
        .axi_wstrb           (axi_wstrb),
        .axi_wlast           (axi_wlast),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (axi_bready),
        .axi_bresp           (axi_bresp),
        .axi_bid             (axi_bid),
        .resp_valid          (resp_valid),
        .resp_ready          (resp_ready),
        .resp_data           (resp_data)
    );

    // WRITE RESPONSE RULE
    // L2 answers a burst only after its address transfer, as AXI4 requires.
    // The rule is kept weaker than AXI4's, which also waits for the last W
    // beat, because the address transfer alone is enough here.
    logic [3:0][3:0] unanswered;    // bursts of each ID past AW and not yet answered

    always_ff @(posedge clock) begin
        for (int b = 0; b < 4; b++) begin
            if (reset)
                unanswered[b] <= '0;
            else
                unanswered[b] <= unanswered[b] + 4'(axi_awvalid && axi_awready && axi_awid == 2'(b))
                                 - 4'(axi_bvalid && axi_bready && axi_bid == 2'(b));
        end
    end

`ifndef WITHOUT_RESPONSE_RULE
    always_comb
        if (axi_bvalid && axi_bready)
            assume (unanswered[axi_bid] != '0);
`endif

    // PROPERTY
    // The mutant drops !axi_awvalid from drained, so it behaves as the design
    // exactly when no outstanding count is zero while axi_awvalid is high.
    // The count of each buffer is its bursts in the AW register, past AW and
    // unanswered, and answered but not yet counted.
    always_comb begin
        if (started && !reset) begin
            assert (!(axi_awvalid && u_writeout.outstanding == '0));
`ifndef WITHOUT_RESPONSE_RULE
            for (int b = 0; b < 4; b++) begin
                assert (u_writeout.outstanding[b] == unanswered[b] + 4'(axi_awvalid && axi_awid == 2'(b))
                        + 4'(u_writeout.response_valid && u_writeout.response_buffer == 2'(b)));
                assert (u_writeout.outstanding[b] <= 4'd8);
                assert (unanswered[b] <= 4'd8);
            end
`endif
        end
    end

endmodule
