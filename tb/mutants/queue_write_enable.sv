module queue_write_enable (
    input  logic        clock,
    input  logic        grant_valid,
    input  logic        other_enable,
    input  logic        read_bank_valid,
    input  logic [5:0]  read_address,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data
);

    logic started;

    proof_clock u_clock (.clock(clock), .reset_pin(1'b0), .reset(), .started(started));

    // SLICES
    // Both slices are wired as the queue wires a slice: grant_valid is the
    // write enable and the write gate's enable, and the read enable equals
    // the read gate's register. Scan and reset are held off, as in function.
    logic        write_gate_enable;
    logic [63:0] design_read_data;
    logic [63:0] stuck_read_data;

`ifdef OTHER_GATE_ENABLE
    assign write_gate_enable = other_enable;
`else
    assign write_gate_enable = grant_valid;
`endif

    tfw_sram_64x64 u_design (
        .clock             (clock),
        .reset             (1'b0),
        .scan_enable       (1'b0),
        .read_clock_enable (read_bank_valid),
        .write_clock_enable(write_gate_enable),
        .read_enable       (read_bank_valid),
        .read_address      (read_address),
        .read_data         (design_read_data),
        .write_enable      (grant_valid),
        .write_address     (write_address),
        .write_data        (write_data),
        .write_mask        ({64{1'b1}})
    );

    tfw_sram_64x64_stuck u_stuck (
        .clock             (clock),
        .reset             (1'b0),
        .scan_enable       (1'b0),
        .read_clock_enable (read_bank_valid),
        .write_clock_enable(write_gate_enable),
        .read_enable       (read_bank_valid),
        .read_address      (read_address),
        .read_data         (stuck_read_data),
        .write_enable      (grant_valid),
        .write_address     (write_address),
        .write_data        (write_data),
        .write_mask        ({64{1'b1}})
    );

    // PROPERTY
    // Both macros see the same clock pins, and every write clock edge takes
    // the same command into both.
    always_comb begin
        if (started) begin
            assert (u_design.u_macro.wclk == u_stuck.u_macro.wclk);
            assert (u_design.u_macro.rclk == u_stuck.u_macro.rclk);
            assert (u_design.u_macro.write_edges == u_stuck.u_macro.write_edges);
            if (u_design.u_macro.write_edges)
                assert (u_design.u_macro.taken_enable == u_stuck.u_macro.taken_enable);
            if (u_design.u_macro.write_edges && u_design.u_macro.taken_enable)
                assert (u_design.u_macro.taken_command == u_stuck.u_macro.taken_command);
        end
    end

endmodule

// The register file's write port as a record of the command that each edge
// of wclk takes. Read data is left free.
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output wire [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    logic         write_edges = 1'b0;    // wclk has risen at least once
    logic         taken_enable;
    logic [133:0] taken_command;

    always_ff @(posedge wclk) begin
        write_edges <= 1'b1;
        taken_enable <= wen_in;
        taken_command <= {waddr_in, wdata_in, wmask_in};
    end

endmodule
