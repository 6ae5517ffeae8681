// Two-port 64 x 64 register file with a bit write mask.
module tfw_sram_64x64 (
    input  logic        clock,
`ifdef TFW_GRADE_1G5
    input  logic        reset,                 // read by the gate checks alone
    input  logic        scan_enable,
    input  logic        read_clock_enable,     // high for every edge that reads
    input  logic        write_clock_enable,    // high for every edge that writes
`endif
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

`ifdef TFW_GRADE_1G5
    // CLOCK GATES
    logic read_clock;
    logic write_clock;

    tfw_macro_clock_gate u_read_gate (
        .clock      (clock),
        .enable     (read_clock_enable),
        .test_enable(scan_enable),
        .gated_clock(read_clock)
    );

    tfw_macro_clock_gate u_write_gate (
        .clock      (clock),
        .enable     (write_clock_enable),
        .test_enable(scan_enable),
        .gated_clock(write_clock)
    );

`ifndef SYNTHESIS
    // GATE CHECKS
    // A closed gate drops the access without a trace at the macro, so every
    // edge that reads or writes must find its gate open.
    // The checks wait for the first reset edge. Started from random register
    // values (make bench-random-start) they failed on the first edge, while
    // the enables still came from start values.
    logic reset_seen = 1'b0;

    always @(posedge clock)
        if (reset)
            reset_seen <= 1'b1;

    read_gate_open: assert property (@(posedge clock) disable iff (reset || !reset_seen)
        read_enable |-> read_clock_enable || scan_enable);

    write_gate_open: assert property (@(posedge clock) disable iff (reset || !reset_seen)
        write_enable |-> write_clock_enable || scan_enable);
`endif
`endif

    fakeregfile_64x64 u_macro (
`ifdef TFW_GRADE_1G5
        .rclk     (read_clock),
`else
        .rclk     (clock),
`endif
        .ren_in   (read_enable),
        .raddr_in (read_address),
        .rdata_out(read_data),
`ifdef TFW_GRADE_1G5
        .wclk     (write_clock),
`else
        .wclk     (clock),
`endif
        .wen_in   (write_enable),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in (write_mask)
    );

endmodule
