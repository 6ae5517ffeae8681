// Per-buffer write queues: collecting entries, pending entries, bank arbiter and queue macros.
module tfw_queue (
    input  logic                   clock,
    input  logic                   reset,
    input  logic                   scan_enable,

    // PACK
    output logic                   stall_next,
    input  logic                   pack_valid,
    input  logic                   pack_marker,
    input  logic [2:0]             pack_marker_kind,
    input  logic [7:0]             pack_marker_counter,
    input  logic [47:0]            pack_marker_value,
    input  logic [3:0][15:0][31:0] pack_data,
    input  logic [3:0][15:0]       pack_first_mask,
    input  logic [3:0][15:0]       pack_rest_mask,
    input  logic [3:0]             pack_break,
    input  logic [3:0]             pack_new_entry,
    input  logic [3:0][6:0]        pack_skip,
    input  logic [3:0][1:0]        pack_completions,
    input  logic                   pack_next_valid,
    input  logic [3:0][1:0]        pack_next_completions,

    // WRITE-OUT
    output logic                   marker_valid,
    output logic [2:0]             marker_kind,
    output logic [7:0]             marker_counter,
    output logic [47:0]            marker_value,
    output logic [3:0][5:0]        entry_committed,    // entries written into the macros, modulo 64
    output logic [3:0]             entry_pending,      // a closed entry is not written yet
    input  logic [3:0][4:0]        scan_entry,
    output logic [3:0][6:0]        scan_skip,
    output logic [3:0]             scan_first,         // the entry is the first of a capture
    input  logic                   read_valid,
    input  logic [1:0]             read_buffer,
    input  logic [4:0]             read_entry,
`ifdef TFW_GRADE_1G5
    input  logic [1:0]             read_bank_valid,
`endif
    output logic [15:0]            read_dword_valid,
    output logic [1:0][511:0]      read_data
);

    import tfw_pkg::*;

    localparam logic [5:0] QUEUE_ENTRIES = 6'd32;

    // STALL
    // The pack has no skid, so the stall is predicted a cycle ahead from the
    // entries still waiting for a bank after this edge, the free entries and
    // the completions of the step that the next edge would take. An entry
    // that wins a bank now, the ones closing on this edge included, is written
    // on that next edge, so its place is free for the step. Only small counts
    // enter the sum, because its result is registered in every stall copy of
    // the pack.
    logic [3:0]      hold;
    logic            hold_control;
    logic [3:0][5:0] write_pointer;       // next entry to close
    logic [3:0][5:0] grant_pointer;       // next entry to win a bank
    logic [3:0][5:0] commit_pointer;      // next entry to be written
    logic [3:0][1:0] pending_count;       // closed entries not yet written
    logic [3:0][1:0] waiting;             // closed entries not yet granted
    logic [3:0][5:0] allocated;           // closed entries not yet read
    logic [3:0][2:0] headroom;            // free entries, up to 7
    logic [1:0]      grant_valid;
    logic [1:0][1:0] grant_buffer;
    logic [1:0][4:0] grant_entry;
    logic            absorb;
    logic [3:0][1:0] taken;
    logic [3:0][1:0] coming;              // closes of the step that the next edge takes
    logic [3:0][1:0] written;             // written on this edge
    logic [3:0][1:0] winning;             // granted now, written on the next edge
    logic [3:0]      freed;

    assign absorb = !hold_control && pack_valid;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            taken[b] = absorb ? pack_completions[b] : 2'd0;
            if (hold_control)
                coming[b] = pack_valid ? pack_completions[b] : 2'd0;
            else
                coming[b] = pack_next_valid ? pack_next_completions[b] : 2'd0;
            written[b] = 2'(grant_valid[0] && grant_buffer[0] == 2'(b)) + 2'(grant_valid[1] && grant_buffer[1] == 2'(b));
            freed[b] = read_valid && read_buffer == 2'(b);
        end
    end

    always_comb begin
        stall_next = 1'b0;
        for (int b = 0; b < 4; b++) begin
            logic [3:0] pending_after;
            logic [3:0] room;
            pending_after = 4'(waiting[b]) + 4'(taken[b]) - 4'(winning[b]) + 4'(coming[b]);
            room = 4'(headroom[b]) + 4'(freed[b]);
            if (pending_after > 4'd2 || 4'(taken[b]) + 4'(coming[b]) > room)
                stall_next = 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            hold <= '0;
            hold_control <= 1'b0;
        end else begin
            hold <= {4{stall_next}};
            hold_control <= stall_next;
        end
    end

    always_ff @(posedge clock) begin
        for (int b = 0; b < 4; b++) begin
            logic [5:0] allocated_next;
            allocated_next = allocated[b] + 6'(taken[b]) - 6'(freed[b]);
            if (reset) begin
                pending_count[b] <= '0;
                waiting[b] <= '0;
                allocated[b] <= '0;
                headroom[b] <= 3'd7;
            end else begin
                pending_count[b] <= pending_count[b] + taken[b] - written[b];
                waiting[b] <= waiting[b] + taken[b] - winning[b];
                allocated[b] <= allocated_next;
                headroom[b] <= (allocated_next > QUEUE_ENTRIES - 6'd7) ? 3'(QUEUE_ENTRIES - allocated_next) : 3'd7;
            end
        end
    end

    // MARKERS
    assign marker_valid = absorb && pack_marker;
    assign marker_kind = pack_marker_kind;
    assign marker_counter = pack_marker_counter;
    assign marker_value = pack_marker_value;

    // A begin closes the open entries of the old capture, as an end does.
    logic marker_closes;

    assign marker_closes = pack_marker_kind == TOKEN_BEGIN || pack_marker_kind == TOKEN_END;

    // COLLECTING AND PENDING ENTRIES
    // The collecting register is the tail entry. A step can close it (a break
    // in block addresses) and close a second entry that its run fills, so the
    // two pending places of a buffer take entries by parity, as the banks do.
    logic [3:0][1:0][511:0] pending_data;
    logic [3:0][15:0]       entry_valid_next;
    logic [3:0][1:0][15:0]  slot_valid;
    logic [3:0][1:0][6:0]   slot_skip;
    logic [3:0][1:0]        slot_first;
    logic [3:0][1:0]        slot_load;
    logic [3:0][1:0][4:0]   slot_entry;
    logic [3:0][31:0][15:0] entry_valid;
    logic [3:0][31:0][6:0]  entry_skip;
    logic [3:0][31:0]       entry_first;

    for (genvar b = 0; b < 4; b++) begin : gen_buffer
        logic [15:0][31:0] collect;
        logic [15:0]       collect_valid;
        logic [6:0]        collect_skip;
        logic              take;
        logic              close_open;      // the collecting entry closes as it is
        logic              close_run;       // the entry of the run's first block closes
        logic              capture_start;   // no entry has closed since the last begin
        logic [4:0]        first_entry;
        logic [4:0]        second_entry;
        logic [15:0]       run_valid;
        logic [6:0]        run_skip;
        logic [1:0][15:0]  from_collect;

        assign take = !hold[b] && pack_valid;
        assign close_open = pack_marker ? (marker_closes && collect_valid != 16'h0000)
                                        : pack_break[b];
        assign close_run = !pack_marker && pack_first_mask[b][15];
        assign first_entry = write_pointer[b][4:0];
        assign second_entry = write_pointer[b][4:0] + 5'(close_open);
        assign run_valid = (pack_new_entry[b] ? 16'h0000 : collect_valid) | pack_first_mask[b];
        assign run_skip = pack_new_entry[b] ? pack_skip[b] : collect_skip;

        // Place q takes entries of parity q.
        always_comb begin
            for (int q = 0; q < 2; q++) begin
                logic open_here;
                logic run_here;
                open_here = close_open && first_entry[0] == q[0];
                run_here = close_run && second_entry[0] == q[0];
                slot_load[b][q] = take && (open_here || run_here);
                slot_entry[b][q] = open_here ? first_entry : second_entry;
                slot_valid[b][q] = open_here ? collect_valid : run_valid;
                slot_skip[b][q] = open_here ? collect_skip : run_skip;
                slot_first[b][q] = capture_start && (open_here || !close_open);
                from_collect[q] = open_here ? 16'hffff : ~pack_first_mask[b];
            end
        end

        // Collecting register, one clock gate per dword.
        for (genvar d = 0; d < 16; d++) begin : gen_dword
            logic gated_clock;

            tfw_clock_gate u_gate (
                .clock      (clock),
                .enable     (take && !pack_marker && (pack_first_mask[b][d] || pack_rest_mask[b][d])),
                .test_enable(scan_enable),
                .gated_clock(gated_clock)
            );

            always_ff @(posedge gated_clock)
                collect[d] <= pack_data[b][d];
        end

        always_comb begin
            entry_valid_next[b] = collect_valid;
            if (pack_marker) begin
                if (marker_closes)
                    entry_valid_next[b] = '0;
            end else if (close_run) begin
                entry_valid_next[b] = pack_rest_mask[b];
            end else if (pack_first_mask[b] != 16'h0000) begin
                entry_valid_next[b] = run_valid;
            end
        end

        always_ff @(posedge clock) begin
            if (reset) begin
                collect_valid <= '0;
            end else if (take) begin
                collect_valid <= entry_valid_next[b];
                if (!pack_marker && close_run)
                    collect_skip <= 7'd0;
                else if (!pack_marker && pack_first_mask[b] != 16'h0000)
                    collect_skip <= run_skip;
            end
        end

        always_ff @(posedge clock) begin
            if (reset)
                capture_start <= 1'b0;
            else if (take && pack_marker && pack_marker_kind == TOKEN_BEGIN)
                capture_start <= 1'b1;
            else if (take && (close_open || close_run))
                capture_start <= 1'b0;
        end

        // Pending places, gated per place and queue slice.
        for (genvar q = 0; q < 2; q++) begin : gen_place
            for (genvar k = 0; k < 8; k++) begin : gen_slice
                logic        gated_clock;
                logic [63:0] word;

                tfw_clock_gate u_gate (
                    .clock      (clock),
                    .enable     (slot_load[b][q]),
                    .test_enable(scan_enable),
                    .gated_clock(gated_clock)
                );

                always_ff @(posedge gated_clock) begin
                    for (int h = 0; h < 2; h++)
                        word[32*h +: 32] <= from_collect[q][2*k+h] ? collect[2*k+h] : pack_data[b][2*k+h];
                end

                assign pending_data[b][q][64*k +: 64] = word;
            end
        end

        // Entry dword valid bits and skips, written as the entry closes.
        for (genvar e = 0; e < 32; e++) begin : gen_entry
            localparam int PLACE = e % 2;
            logic       gated_clock;
            logic [15:0] valid_bits;
            logic [6:0]  skip_blocks;
            logic        first;

            tfw_clock_gate u_gate (
                .clock      (clock),
                .enable     (slot_load[b][PLACE] && slot_entry[b][PLACE] == 5'(e)),
                .test_enable(scan_enable),
                .gated_clock(gated_clock)
            );

            always_ff @(posedge gated_clock) begin
                valid_bits <= slot_valid[b][PLACE];
                skip_blocks <= slot_skip[b][PLACE];
                first <= slot_first[b][PLACE];
            end

            assign entry_valid[b][e] = valid_bits;
            assign entry_skip[b][e] = skip_blocks;
            assign entry_first[b][e] = first;
        end

        // POINTERS
        always_ff @(posedge clock) begin
            if (reset) begin
                write_pointer[b] <= '0;
                commit_pointer[b] <= '0;
            end else begin
                if (take)
                    write_pointer[b] <= write_pointer[b] + 6'(close_open) + 6'(close_run);
                if (written[b] != 2'd0)
                    commit_pointer[b] <= commit_pointer[b] + 6'(written[b]);
            end
        end

        assign entry_committed[b] = commit_pointer[b];
        assign entry_pending[b] = pending_count[b] != 2'd0;
        assign scan_skip[b] = entry_skip[b][scan_entry[b]];
        assign scan_first[b] = entry_first[b][scan_entry[b]];
    end

    // BANK WRITE ARBITER
    // Each bank takes one whole entry a cycle. Entries of a buffer win in order,
    // and the grant is registered so that the macro inputs come from flops. An
    // entry can win in the cycle in which it closes. A buffer requests the bank
    // of its oldest entry not yet granted, round robin among the buffers.
    logic [1:0][1:0] last_winner;
    logic [1:0]      bank_found;
    logic [1:0][1:0] bank_winner;
    logic [1:0][3:0] request;
    logic [1:0]      bank_asked;
    logic [3:0]      one_waiting;
    logic [3:0]      two_waiting;
    logic [3:0]      second_free;
    logic [1:0]      second_grant;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            one_waiting[b] = waiting[b] != 2'd0 || taken[b] != 2'd0;
            two_waiting[b] = waiting[b][1] || taken[b][1] || (waiting[b][0] && taken[b][0]);
        end
        for (int q = 0; q < 2; q++) begin
            for (int b = 0; b < 4; b++)
                request[q][b] = one_waiting[b] && grant_pointer[b][0] == q[0];
            bank_asked[q] = request[q] != 4'h0;
        end

        // A bank that no buffer asks for takes the second entry of the buffer
        // that wins the other bank, so that a buffer can write two entries in
        // a cycle and still in order.
        for (int b = 0; b < 4; b++)
            second_free[b] = two_waiting[b] && !bank_asked[!grant_pointer[b][0]];
    end

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            bank_found[q] = 1'b0;
            bank_winner[q] = '0;
            for (int i = 1; i <= 4; i++) begin
                logic [1:0] candidate;
                candidate = last_winner[q] + 2'(i);
                if (!bank_found[q] && request[q][candidate]) begin
                    bank_found[q] = 1'b1;
                    bank_winner[q] = candidate;
                end
            end
        end
        for (int q = 0; q < 2; q++)
            second_grant[q] = !bank_asked[q] && bank_found[!q] && second_free[bank_winner[!q]];
        for (int b = 0; b < 4; b++) begin
            logic won;
            won = (bank_found[0] && bank_winner[0] == 2'(b)) || (bank_found[1] && bank_winner[1] == 2'(b));
            winning[b] = {won && second_free[b], won && !second_free[b]};
        end
    end

    // A buffer with two entries waiting for a bank goes first on both banks in
    // the next cycle, because one more loss stalls the pack. Failing that, a
    // buffer whose waiting entries and the closes of this step and the next
    // reach two goes first, so that buffers that close an entry now and then
    // do not hold up one that closes entries every step. The choice is made in
    // the round-robin pointer from registers alone, without this cycle's
    // grants, so that the arbiter and the stall sum behind it keep their depth.
    logic [3:0] crowded;
    logic       urgent_found;
    logic [1:0] urgent_buffer;

    always_comb begin
        for (int b = 0; b < 4; b++)
            crowded[b] = one_waiting[b] && 3'(waiting[b]) + 3'(taken[b]) + 3'(coming[b]) > 3'd1;
        urgent_found = 1'b0;
        urgent_buffer = '0;
        for (int b = 0; b < 4; b++) begin
            if (!urgent_found && waiting[b] == 2'd2) begin
                urgent_found = 1'b1;
                urgent_buffer = 2'(b);
            end
        end
        for (int b = 0; b < 4; b++) begin
            if (!urgent_found && crowded[b]) begin
                urgent_found = 1'b1;
                urgent_buffer = 2'(b);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            grant_valid <= '0;
            last_winner <= '0;
            for (int b = 0; b < 4; b++)
                grant_pointer[b] <= '0;
        end else begin
            grant_valid <= bank_found | second_grant;
            for (int q = 0; q < 2; q++) begin
                if (urgent_found)
                    last_winner[q] <= urgent_buffer - 2'd1;
                else if (bank_found[q])
                    last_winner[q] <= bank_winner[q];
                if (bank_found[q]) begin
                    grant_buffer[q] <= bank_winner[q];
                    grant_entry[q] <= grant_pointer[bank_winner[q]][4:0];
                end else if (second_grant[q]) begin
                    grant_buffer[q] <= bank_winner[!q];
                    grant_entry[q] <= grant_pointer[bank_winner[!q]][4:0] + 5'd1;
                end
            end
            for (int b = 0; b < 4; b++)
                if (winning[b] != 2'd0)
                    grant_pointer[b] <= grant_pointer[b] + 6'(winning[b]);
        end
    end

    // QUEUE MACROS
    logic [1:0] read_bank;

    always_ff @(posedge clock) begin
        if (reset)
            read_bank <= '0;
        else
            read_bank <= {read_valid && read_entry[0], read_valid && !read_entry[0]};
    end

    for (genvar q = 0; q < 2; q++) begin : gen_queue_bank
        logic [511:0] write_word;

        assign write_word = pending_data[grant_buffer[q]][q];

        for (genvar k = 0; k < 8; k++) begin : gen_queue_slice
            logic [63:0] slice_data;
            logic [63:0] slice_word;
            logic        gated_clock;

            tfw_sram_64x64 u_queue_slice (
                .clock             (clock),
`ifdef TFW_GRADE_1G5
                .reset             (reset),
                .scan_enable       (scan_enable),
                .read_clock_enable (read_bank_valid[q]),
                .write_clock_enable(grant_valid[q]),
`endif
                .read_enable       (read_valid && read_entry[0] == q[0]),
                .read_address      ({read_buffer, read_entry[4:1]}),
                .read_data         (slice_data),
                .write_enable      (grant_valid[q]),
                .write_address     ({grant_buffer[q], grant_entry[q][4:1]}),
                .write_data        (write_word[64*k +: 64]),
                .write_mask        ({64{1'b1}})
            );

            // Macro data arrives late in the cycle, so it is registered with no logic in front.
            tfw_clock_gate u_gate (
                .clock      (clock),
                .enable     (read_bank[q]),
                .test_enable(scan_enable),
                .gated_clock(gated_clock)
            );

            always_ff @(posedge gated_clock)
                slice_word <= slice_data;

            assign read_data[q][64*k +: 64] = slice_word;
        end
    end

    assign read_dword_valid = entry_valid[read_buffer][read_entry];

endmodule
