module intake_head_free (
    input  logic             clock,
    input  logic             reset_pin,
    input  logic             vary_valid,
    input  logic [255:0]     vary_data,
    input  logic [4:0]       vary_slot,
    input  logic             vary_last,
    input  logic             capture_open,
    input  logic             status_clear,
    input  logic             word_accepted,
    input  logic             word_done,
    input  logic [31:0]      word_slots,
    input  logic [2:0]       use_valid,
    input  logic [2:0][4:0]  use_slot,
    input  logic [1:0]       held_valid,
    input  logic [1:0][4:0]  held_slot,
    input  logic [63:0]      capture_mask,
    input  logic [1:0][5:0]  copy_position,
    input  logic [1:0][5:0]  copy_length,
    input  logic [7:0]       window_read_enable,
    input  logic [7:0][6:0]  window_read_address,
    input  logic [2:0]       slot_release_valid,
    input  logic [2:0][4:0]  slot_release_slot
);

    logic reset;
    logic started;

    proof_clock u_clock (.clock(clock), .reset_pin(reset_pin), .reset(reset), .started(started));

    // UNIT
    // Every input is free, so the skid head's pop and its bank schedule are
    // free too. Scan is held off, as in function.
    logic             vary_ready;
    logic             bad_vertex;
    logic [3:0][31:0] pending_slots;
    logic [3:0]       pending_any;
    logic [7:0][63:0] window_read_data;

    tfw_intake u_intake (
        .clock              (clock),
        .reset              (reset),
        .port_reset         (reset_pin),
        .scan_enable        (1'b0),
        .vary_valid         (vary_valid),
        .vary_data          (vary_data),
        .vary_slot          (vary_slot),
        .vary_last          (vary_last),
        .vary_ready         (vary_ready),
        .capture_open       (capture_open),
        .status_clear       (status_clear),
        .bad_vertex         (bad_vertex),
        .word_accepted      (word_accepted),
        .word_done          (word_done),
        .word_slots         (word_slots),
        .use_valid          (use_valid),
        .use_slot           (use_slot),
        .held_valid         (held_valid),
        .held_slot          (held_slot),
        .pending_slots      (pending_slots),
        .pending_any        (pending_any),
        .capture_mask       (capture_mask),
        .copy_position      (copy_position),
        .copy_length        (copy_length),
        .window_read_enable (window_read_enable),
        .window_read_address(window_read_address),
        .window_read_data   (window_read_data),
        .slot_release_valid (slot_release_valid),
        .slot_release_slot  (slot_release_slot)
    );

    // PROPERTY
    // The mutant drops !write_valid from head_free, so it behaves as the
    // design exactly when write_last is high in every state with write_valid
    // low. The second assertion is the invariant that makes it inductive.
    always_comb begin
        if (started) begin
`ifdef WRITE_LAST_ALWAYS
            assert (u_intake.write_last);
`else
            assert (u_intake.write_valid || u_intake.write_last);
            assert (u_intake.write_valid || u_intake.write_pending == '0);
`endif
        end
    end

endmodule
