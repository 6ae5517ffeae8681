// Queue entry tracking of one buffer: where each step's run lands.
module tfw_pack_tracker (
    input  logic            clock,
    input  logic            reset,
    input  logic            advance,          // a slot moves on
    input  logic            step,             // the slot is a read step
    input  logic            capture_begin,    // the slot is a begin marker
    input  logic            capture_end,      // the slot is an end marker
    input  logic [12:6]     base_block,
    input  logic [4:0]      run_length,
    input  logic [1:0]      first_vertex,
    input  logic            first_starts,
    input  logic [3:0][12:2] vertex_address,  // vertices 0 to 2 and an unused fourth
    output logic [3:0]      position,
    output logic            entry_break,      // the open entry closes before the run
    output logic            new_entry,        // the run opens an entry
    output logic [6:0]      skip,             // blocks passed over before the new entry
    output logic [1:0]      completions
);

    // STATE
    logic [12:2] next_address;
    logic [12:6] last_block;
    logic        open;

    // RUN PLACEMENT
    logic [12:2] start;
    logic        present;
    logic        same_block;
    logic [4:0]  run_end;
    logic        crossing;

    assign present = step && run_length != 5'd0;
    assign start = first_starts ? vertex_address[first_vertex] : next_address;
    assign position = start[5:2];
    assign same_block = open && start[12:6] == last_block;
    assign run_end = {1'b0, start[5:2]} + run_length;
    assign crossing = run_end[4] && run_end[3:0] != 4'd0;

    assign entry_break = present && open && !same_block;
    assign new_entry = present && !same_block;
    assign skip = start[12:6] - last_block - 7'd1;
    always_comb begin
        completions = 2'(entry_break) + 2'(present && run_end[4]);
        if (capture_begin || capture_end)
            completions = {1'b0, open};
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            open <= 1'b0;
        end else if (advance) begin
            if (capture_begin) begin
                open <= 1'b0;
                last_block <= base_block - 7'd1;
            end else if (capture_end) begin
                open <= 1'b0;
            end else if (present) begin
                open <= !run_end[4] || crossing;
                last_block <= crossing ? start[12:6] + 7'd1 : start[12:6];
                next_address <= start + 11'(run_length);
            end
        end
    end

endmodule
