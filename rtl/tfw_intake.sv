// Varying intake: compacts each beat to its captured components and writes the vertex window.
module tfw_intake (
    input  logic             clock,
    input  logic             reset,
    input  logic             port_reset,
    input  logic             scan_enable,

    input  logic             vary_valid,
    input  logic [255:0]     vary_data,
    input  logic [4:0]       vary_slot,
    input  logic             vary_last,
    output logic             vary_ready,

    input  logic             capture_open,
    input  logic             status_clear,
    output logic             bad_vertex,
    input  logic             word_accepted,
    input  logic             word_done,
    input  logic [31:0]      word_slots,
    input  logic [2:0]       use_valid,
    input  logic [2:0][4:0]  use_slot,
    input  logic [1:0]       held_valid,
    input  logic [1:0][4:0]  held_slot,
    output logic [3:0][31:0] pending_slots,
    output logic [3:0]       pending_any,

    input  logic [63:0]      capture_mask,
    input  logic [1:0][5:0]  copy_position,
    input  logic [1:0][5:0]  copy_length,

    input  logic [7:0]       window_read_enable,
    input  logic [7:0][6:0]  window_read_address,
    output logic [7:0][63:0] window_read_data,
    input  logic [2:0]       slot_release_valid,
    input  logic [2:0][4:0]  slot_release_slot
);

    // Output half-word h of a compacted beat takes input component c, for c
    // from SOURCE_LOW[h] up; SELECT_BASE[h] is where its selects start.
    localparam int SELECTS = 44;
    localparam int SOURCE_LOW [9] = '{0, 0, 1, 2, 3, 4, 5, 6, 7};
    localparam int SELECT_BASE [9] = '{0, 8, 16, 23, 29, 34, 38, 41, 43};

    // BEAT ORDER AND VERTEX POSITION
    // The capture mask and its byte counts are shifted down by a byte for
    // every beat and reloaded for every vertex. The shift follows the
    // accepted beat a cycle later, and a byte select covers that cycle, so
    // the port handshake never reaches the 96 shifted bits.
    logic            accept;
    logic [3:0]      beat_index;     // beats taken of the current vertex, 8 once past the last legal one
    logic [63:0]     mask_shift;
    logic [31:0]     count_shift;
    logic [31:0]     byte_count;     // captured components in each mask byte, a cycle behind the mask
    logic            shift_pending;
    logic            reload_pending;
    logic            shift_clock;
    logic [7:0]      next_mask;      // capture mask bits of the next beat's components
    logic [3:0]      next_count;
    logic [5:0]      next_position;  // captured position of the next beat's first component
    logic            keep;
    logic [1:0]      outstanding;    // topology words accepted and not yet assembled
    logic [1:0]      outstanding_next;

    assign accept = vary_valid && vary_ready;
    assign keep = !beat_index[3] && (next_mask != 8'd0);
    assign outstanding_next = outstanding + {1'b0, word_accepted} - {1'b0, word_done};

    logic [31:0] byte_count_next;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            byte_count_next[4 * i +: 4] = '0;
            for (int c = 0; c < 8; c++) begin
                byte_count_next[4 * i +: 4] = byte_count_next[4 * i +: 4] + {3'd0, capture_mask[8 * i + c]};
            end
        end
    end

    always_ff @(posedge clock) begin
        byte_count <= byte_count_next;
    end

    always_comb begin
        if (shift_pending) begin
            next_mask = mask_shift[15:8];
            next_count = count_shift[7:4];
        end else if (reload_pending) begin
            next_mask = capture_mask[7:0];
            next_count = byte_count[3:0];
        end else begin
            next_mask = mask_shift[7:0];
            next_count = count_shift[3:0];
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            shift_pending <= 1'b0;
            reload_pending <= 1'b0;
        end else begin
            shift_pending <= accept && !vary_last;
            reload_pending <= accept && vary_last;
        end
    end

    tfw_clock_gate u_shift_gate (
        .clock      (clock),
        .enable     (shift_pending || reload_pending || (beat_index == 4'd0)),
        .test_enable(scan_enable),
        .gated_clock(shift_clock)
    );

    always_ff @(posedge shift_clock) begin
        if (shift_pending) begin
            mask_shift <= {8'd0, mask_shift[63:8]};
            count_shift <= {4'd0, count_shift[31:4]};
        end else begin
            mask_shift <= capture_mask;
            count_shift <= byte_count;
        end
    end

    // A begin inside a capture is decoded some cycles after its transfer,
    // while beats of the new capture may already be arriving, so it must not
    // restart the beat count. Between captures the count is already 0.
    always_ff @(posedge clock) begin
        if (reset) begin
            beat_index <= '0;
            next_position <= '0;
        end else if (accept && vary_last) begin
            beat_index <= '0;
            next_position <= '0;
        end else if (accept) begin
            beat_index <= beat_index[3] ? beat_index : beat_index + 4'd1;
            if (shift_pending) begin
                next_position <= next_position + {2'd0, count_shift[7:4]};
            end else if (reload_pending) begin
                next_position <= next_position + {2'd0, byte_count[3:0]};
            end else begin
                next_position <= next_position + {2'd0, count_shift[3:0]};
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding_next;
        end
    end

    always_ff @(posedge clock) begin
        if (reset || status_clear) begin
            bad_vertex <= 1'b0;
        end else if (accept && beat_index[3]) begin
            bad_vertex <= 1'b1;
        end
    end

    // COMPACTION SELECTS
    // Computed from the next beat's mask before the beat arrives, so that the
    // port register can hold them. rank[c][r] is set when exactly r of the
    // components below c are captured. Each half of the byte is counted by a
    // short chain of and-or gates, which is faster here than adders, and the
    // upper half adds the lower half's count at the end.
    logic [7:0][7:0]    rank;
    logic [4:0][7:0]    rank_low;
    logic [7:4][3:0]    rank_high;
    logic [SELECTS-1:0] next_select;
    logic [8:0]         next_halves;

    always_comb begin
        rank_low = '0;
        rank_low[0][0] = 1'b1;
        for (int c = 1; c < 5; c++) begin
            rank_low[c][0] = rank_low[c - 1][0] && !next_mask[c - 1];
            for (int r = 1; r < 8; r++) begin
                rank_low[c][r] = (rank_low[c - 1][r] && !next_mask[c - 1])
                    || (rank_low[c - 1][r - 1] && next_mask[c - 1]);
            end
        end
        rank_high = '0;
        rank_high[4][0] = 1'b1;
        for (int c = 5; c < 8; c++) begin
            rank_high[c][0] = rank_high[c - 1][0] && !next_mask[c - 1];
            for (int r = 1; r < 4; r++) begin
                rank_high[c][r] = (rank_high[c - 1][r] && !next_mask[c - 1])
                    || (rank_high[c - 1][r - 1] && next_mask[c - 1]);
            end
        end
        rank = '0;
        for (int c = 0; c < 5; c++) begin
            rank[c] = rank_low[c];
        end
        for (int c = 5; c < 8; c++) begin
            for (int r = 0; r < 8; r++) begin
                for (int a = 0; a < 5; a++) begin
                    if ((r - a >= 0) && (r - a < 4)) begin
                        rank[c][r] = rank[c][r] || (rank_low[4][a] && rank_high[c][(r - a >= 0) ? r - a : 0]);
                    end
                end
            end
        end
    end

    always_comb begin
        for (int h = 0; h < 9; h++) begin
            for (int c = SOURCE_LOW[h]; c < 8; c++) begin
                next_select[SELECT_BASE[h] + c - SOURCE_LOW[h]] = next_mask[c]
                    && ((next_position[0] && (h > 0) && rank[c][(h > 0) ? h - 1 : 0])
                        || (!next_position[0] && (h < 8) && rank[c][(h < 8) ? h : 0]));
            end
            next_halves[h] = (4'(h) >= {3'd0, next_position[0]})
                && (4'(h) < {3'd0, next_position[0]} + next_count);
        end
    end

    // PORT REGISTER
    logic               port_valid;
    logic [255:0]       port_data;
    logic [4:0]         port_slot;
    logic [1:0]         port_tag;
    logic [SELECTS-1:0] port_select;
    logic [8:0]         port_halves;
    logic [4:0]         port_word;
    logic               port_clock;
    logic               port_move;

    tfw_clock_gate u_port_gate (
        .clock      (clock),
        .enable     (accept),
        .test_enable(scan_enable),
        .gated_clock(port_clock)
    );

    always_ff @(posedge port_clock) begin
        port_data <= vary_data;
        port_slot <= vary_slot;
        port_select <= next_select;
        port_halves <= next_halves;
        port_word <= next_position[5:1];
    end

    // COMPACTION
    logic [8:0][31:0] compact_half;

    always_comb begin
        for (int h = 0; h < 9; h++) begin
            compact_half[h] = '0;
            for (int c = SOURCE_LOW[h]; c < 8; c++) begin
                compact_half[h] = compact_half[h]
                    | ({32{port_select[SELECT_BASE[h] + c - SOURCE_LOW[h]]}} & port_data[32 * c +: 32]);
            end
        end
    end

    // COPY PLACES
    logic [4:0]      lane_present;
    logic [2:0][5:0] set_start;
    logic [2:1][6:0] set_limit;
    logic [2:0][4:0] set_lane_ok;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_present[l] = port_halves[2 * l] || port_halves[2 * l + 1];
        end
        lane_present[4] = port_halves[8];
        set_start[0] = {1'b0, port_word};
        set_lane_ok[0] = lane_present;
        for (int c = 1; c < 3; c++) begin
            set_start[c] = copy_position[c - 1] + {1'b0, port_word};
            set_limit[c] = {1'b0, copy_length[c - 1]} - {2'b0, port_word};
            for (int l = 0; l < 5; l++) begin
                set_lane_ok[c][l] = lane_present[l] && !set_limit[c][6] && (set_limit[c] > 7'(l));
            end
        end
    end

    // SKID
    logic [1:0]            skid_valid;
    logic [1:0][8:0][31:0] skid_half;
    logic [1:0][8:0]       skid_halves;
    logic [1:0][2:0][5:0]  skid_start;
    logic [1:0][2:0][4:0]  skid_lane_ok;
    logic [1:0][4:0]       skid_slot;
    logic [1:0][1:0]       skid_tag;
    logic                  skid_read;
    logic                  skid_write;
    logic [1:0]            skid_clock;
    logic [1:0]            skid_load;
    logic                  head_valid;
    logic                  head_pop;
    logic                  head_free;

    // A beat leaves the port register only for a free entry, and the entry
    // freed in the same cycle is not counted, to keep the entry load enables
    // short.
    assign port_move = port_valid && !(skid_valid[0] && skid_valid[1]);

    for (genvar e = 0; e < 2; e++) begin : gen_skid
        assign skid_load[e] = port_move && (skid_write == 1'(e));

        tfw_clock_gate u_skid_gate (
            .clock      (clock),
            .enable     (skid_load[e]),
            .test_enable(scan_enable),
            .gated_clock(skid_clock[e])
        );

        logic [8:0][31:0] entry_half;
        logic [8:0]       entry_halves;
        logic [2:0][5:0]  entry_start;
        logic [2:0][4:0]  entry_lane_ok;
        logic [4:0]       entry_slot;

        always_ff @(posedge skid_clock[e]) begin
            entry_half <= compact_half;
            entry_halves <= port_halves;
            entry_start <= set_start;
            entry_lane_ok <= set_lane_ok;
            entry_slot <= port_slot;
        end

        assign skid_half[e] = entry_half;
        assign skid_halves[e] = entry_halves;
        assign skid_start[e] = entry_start;
        assign skid_lane_ok[e] = entry_lane_ok;
        assign skid_slot[e] = entry_slot;
    end

    assign head_valid = skid_valid[skid_read];

    // WORD ORDER TAGS
    // A beat's tag counts the topology words accepted before it and not yet
    // assembled; words finish in order, so a zero tag never counts down.
    logic [1:0]      port_tag_next;
    logic [1:0][1:0] skid_tag_next;

    assign port_tag_next = (port_tag != 2'd0) ? port_tag - {1'b0, word_done} : 2'd0;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            skid_tag_next[e] = (skid_tag[e] != 2'd0) ? skid_tag[e] - {1'b0, word_done} : 2'd0;
        end
    end

    always_ff @(posedge clock) begin
        if (accept) begin
            port_tag <= outstanding_next;
        end else begin
            port_tag <= port_tag_next;
        end
        for (int e = 0; e < 2; e++) begin
            if (skid_load[e]) begin
                skid_tag[e] <= port_tag_next;
            end else begin
                skid_tag[e] <= skid_tag_next[e];
            end
        end
    end

    // SLOTS OF UNASSEMBLED WORDS
    // The slots named by each word that assembly has not finished, oldest
    // first. The words ahead of a beat are the first entries up to its tag,
    // and a beat waits only while one of them names its slot.
    logic [2:0][31:0] word_queue;
    logic [2:0][31:0] word_queue_next;
    logic [1:0]       word_queue_tail;
    logic             word_queue_clock;
    logic [1:0]       entry_named;

    assign word_queue_tail = outstanding - {1'b0, word_done};

    always_comb begin
        word_queue_next = word_done ? {32'd0, word_queue[2:1]} : word_queue;
        if (word_accepted) begin
            word_queue_next[word_queue_tail] = word_slots;
        end
    end

    tfw_clock_gate u_word_queue_gate (
        .clock      (clock),
        .enable     (word_accepted || word_done),
        .test_enable(scan_enable),
        .gated_clock(word_queue_clock)
    );

    always_ff @(posedge word_queue_clock) begin
        word_queue <= word_queue_next;
    end

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            entry_named[e] = 1'b0;
            for (int k = 0; k < 3; k++) begin
                entry_named[e] = entry_named[e]
                    || ((skid_tag[e] > 2'(k)) && word_queue[k][skid_slot[e]]);
            end
        end
    end

    // SLOT USE COUNTS
    // Uses taken and uses returned are counted apart, each through a register
    // of the step of the last cycle, so that no adder sits behind the slot
    // decode. A slot is idle when both counts agree and no step is on its way
    // in; a return on its way only makes a beat wait one more cycle. Assembly's
    // held vertices are not counted here: a beat also waits while its slot is
    // held.
    logic [31:0][1:0] taken_step;
    logic [31:0][1:0] returned_step;
    logic [31:0][5:0] taken;
    logic [31:0][5:0] returned;
    logic [31:0]      slot_idle;
    logic [4:0]       head_slot;
    logic             head_held;
    logic             head_may_write;
    logic [1:0]       held_valid_previous;
    logic [1:0][4:0]  held_slot_previous;

    always_ff @(posedge clock) begin
        if (reset) begin
            taken_step <= '0;
            returned_step <= '0;
        end else begin
            for (int s = 0; s < 32; s++) begin
                taken_step[s] <= 2'(use_valid[0] && (use_slot[0] == 5'(s)))
                    + 2'(use_valid[1] && (use_slot[1] == 5'(s)))
                    + 2'(use_valid[2] && (use_slot[2] == 5'(s)));
                returned_step[s] <= 2'(slot_release_valid[0] && (slot_release_slot[0] == 5'(s)))
                    + 2'(slot_release_valid[1] && (slot_release_slot[1] == 5'(s)))
                    + 2'(slot_release_valid[2] && (slot_release_slot[2] == 5'(s)));
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            taken <= '0;
            returned <= '0;
        end else begin
            for (int s = 0; s < 32; s++) begin
                taken[s] <= taken[s] + {4'd0, taken_step[s]};
                returned[s] <= returned[s] + {4'd0, returned_step[s]};
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 32; s++) begin
            slot_idle[s] = (taken[s] == returned[s]) && (taken_step[s] == 2'd0);
        end
    end

    // A held vertex that a step puts into a primitive leaves the held slots on
    // the edge its use is sent, and the use reaches slot_idle one edge later.
    // The held slots of the last cycle are checked too, to cover that edge.
    always_ff @(posedge clock) begin
        if (reset) begin
            held_valid_previous <= '0;
        end else begin
            held_valid_previous <= held_valid;
        end
        held_slot_previous <= held_slot;
    end

    assign head_slot = skid_slot[skid_read];
    assign head_held = (held_valid[0] && (held_slot[0] == head_slot))
        || (held_valid[1] && (held_slot[1] == head_slot))
        || (held_valid_previous[0] && (held_slot_previous[0] == head_slot))
        || (held_valid_previous[1] && (held_slot_previous[1] == head_slot));
    assign head_may_write = head_valid
        && !entry_named[skid_read]
        && slot_idle[head_slot]
        && !head_held;
    assign head_pop = head_may_write && head_free;

    // SKID CONTROL AND READY
    logic [1:0] occupancy_next;
    logic       port_valid_next;
    logic [1:0] skid_valid_next;

    always_comb begin
        skid_valid_next = skid_valid;
        if (head_pop) begin
            skid_valid_next[skid_read] = 1'b0;
        end
        if (port_move) begin
            skid_valid_next[skid_write] = 1'b1;
        end
        port_valid_next = (port_valid && !port_move) || (accept && keep);
        occupancy_next = {1'b0, skid_valid_next[0]} + {1'b0, skid_valid_next[1]} + {1'b0, port_valid_next};
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            port_valid <= 1'b0;
            skid_valid <= '0;
            skid_read <= 1'b0;
            skid_write <= 1'b0;
        end else begin
            port_valid <= port_valid_next;
            skid_valid <= skid_valid_next;
            if (head_pop) begin
                skid_read <= !skid_read;
            end
            if (port_move) begin
                skid_write <= !skid_write;
            end
        end
    end

    // The ready falls one cycle ahead of the unit's own reset, so that no
    // beat is taken on the edge where the reset reaches the logic.
    always_ff @(posedge clock) begin
        if (reset || port_reset) begin
            vary_ready <= 1'b0;
        end else begin
            vary_ready <= capture_open && (occupancy_next != 2'd3);
        end
    end

    // BANK SCHEDULE
    // Set 0 is the canonical place of the beat's words and sets 1 and 2 are
    // the copies; each set touches up to five consecutive words, so one word
    // per set falls on a bank. Each set's first position and usable lanes are
    // found as the beat enters the skid.
    logic [8:0][31:0]     head_half;
    logic [8:0]           head_halves;
    logic [2:0][5:0]      head_start;
    logic [2:0][4:0]      head_lane_ok;
    logic [7:0][2:0]      schedule_valid;
    logic [7:0][2:0][2:0] schedule_lane;
    logic [7:0][2:0][1:0] schedule_row;

    assign head_half = skid_half[skid_read];
    assign head_halves = skid_halves[skid_read];
    assign head_start = skid_start[skid_read];
    assign head_lane_ok = skid_lane_ok[skid_read];

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            for (int c = 0; c < 3; c++) begin
                schedule_lane[b][c] = 3'(b) - head_start[c][2:0];
                schedule_valid[b][c] = (schedule_lane[b][c] < 3'd5)
                    && head_lane_ok[c][(schedule_lane[b][c] < 3'd5) ? schedule_lane[b][c] : 3'd0];
                schedule_row[b][c] = head_start[c][4:3] + {1'b0, (3'(b) < head_start[c][2:0])};
            end
        end
    end

    // WRITE STAGE
    logic                  write_valid;
    logic [8:0][31:0]      write_half;
    logic [8:0]            write_halves;
    logic [4:0]            write_slot;
    logic [7:0][2:0]       write_pending;
    logic [7:0][2:0][2:0]  write_lane;
    logic [7:0][2:0][1:0]  write_row;
    logic                  write_clock;
    logic [7:0][2:0]       write_pick;
    logic [7:0]            write_any;
    logic                  write_last;

    tfw_clock_gate u_write_gate (
        .clock      (clock),
        .enable     (head_pop),
        .test_enable(scan_enable),
        .gated_clock(write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_half <= head_half;
        write_halves <= head_halves;
        write_slot <= head_slot;
        write_lane <= schedule_lane;
        write_row <= schedule_row;
    end

    // Each bank writes its first pending set; a beat stays one more cycle
    // for every further set that meets a bank it has already written.
    always_comb begin
        write_last = 1'b1;
        for (int b = 0; b < 8; b++) begin
            write_pick[b][0] = write_pending[b][0];
            write_pick[b][1] = write_pending[b][1] && !write_pending[b][0];
            write_pick[b][2] = write_pending[b][2] && !write_pending[b][1] && !write_pending[b][0];
            write_any[b] = |write_pending[b];
            if ((write_pending[b][0] && write_pending[b][1])
                || (write_pending[b][0] && write_pending[b][2])
                || (write_pending[b][1] && write_pending[b][2])) begin
                write_last = 1'b0;
            end
        end
    end

    assign head_free = !write_valid || write_last;

    always_ff @(posedge clock) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_pending <= '0;
        end else if (head_pop) begin
            write_valid <= 1'b1;
            write_pending <= schedule_valid;
        end else begin
            if (write_last) begin
                write_valid <= 1'b0;
            end
            write_pending <= write_pending & ~write_pick;
        end
    end

    // WINDOW BANKS
    logic [7:0] bank_write_enable;

    always_ff @(posedge clock) begin
        if (reset) begin
            bank_write_enable <= '0;
        end else begin
            bank_write_enable <= write_any;
        end
    end

    for (genvar b = 0; b < 8; b++) begin : gen_window_bank
        logic        bank_clock;
        logic [2:0]  lane;
        logic [1:0]  row;
        logic [6:0]  address;
        logic [63:0] data;
        logic [1:0]  halves;

        always_comb begin
            lane = '0;
            row = '0;
            for (int c = 0; c < 3; c++) begin
                lane = lane | ({3{write_pick[b][c]}} & write_lane[b][c]);
                row = row | ({2{write_pick[b][c]}} & write_row[b][c]);
            end
        end

        tfw_clock_gate u_bank_gate (
            .clock      (clock),
            .enable     (write_any[b]),
            .test_enable(scan_enable),
            .gated_clock(bank_clock)
        );

        always_ff @(posedge bank_clock) begin
            address <= {write_slot, row};
            case (lane)
                3'd0: begin
                    data <= {write_half[1], write_half[0]};
                    halves <= write_halves[1:0];
                end
                3'd1: begin
                    data <= {write_half[3], write_half[2]};
                    halves <= write_halves[3:2];
                end
                3'd2: begin
                    data <= {write_half[5], write_half[4]};
                    halves <= write_halves[5:4];
                end
                3'd3: begin
                    data <= {write_half[7], write_half[6]};
                    halves <= write_halves[7:6];
                end
                default: begin
                    data <= {32'd0, write_half[8]};
                    halves <= {1'b0, write_halves[8]};
                end
            endcase
        end

        tfw_sram_128x64 u_window_bank (
            .clock             (clock),
`ifdef TFW_GRADE_1G5
            .reset             (reset),
            .scan_enable       (scan_enable),
            .read_clock_enable (window_read_enable[b]),
            .write_clock_enable(bank_write_enable[b]),
`endif
            .read_enable       (window_read_enable[b]),
            .read_address      (window_read_address[b]),
            .read_data         (window_read_data[b]),
            .write_enable      (bank_write_enable[b]),
            .write_address     (address),
            .write_data        (data),
            .write_mask        ({{32{halves[1]}}, {32{halves[0]}}})
        );
    end

    // PENDING NEW CONTENTS
    // Bit k of a slot is set while an accepted beat of that slot is unwritten
    // and its tag is at most k, so bit 3 is set for every unwritten beat. The
    // tags are those before this cycle's word_done, which assembly adds back
    // when it reads the bits. A beat is marked in every bit in the cycle it
    // is accepted, before its tag is known, to keep the port off this path;
    // the cycle of extra wait cannot lock the channels because the bits are
    // rebuilt every cycle.
    logic [3:0][31:0] pending_next;
    logic [3:0]       pending_some;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            pending_some[k] = accept || write_valid || (port_valid && (port_tag <= 2'(k)))
                || (skid_valid[0] && (skid_tag[0] <= 2'(k))) || (skid_valid[1] && (skid_tag[1] <= 2'(k)));
        end
    end

    always_comb begin
        pending_next = '0;
        for (int k = 0; k < 4; k++) begin
            if (accept) begin
                pending_next[k][vary_slot] = 1'b1;
            end
            if (port_valid && (port_tag <= 2'(k))) begin
                pending_next[k][port_slot] = 1'b1;
            end
            for (int e = 0; e < 2; e++) begin
                if (skid_valid[e] && (skid_tag[e] <= 2'(k))) begin
                    pending_next[k][skid_slot[e]] = 1'b1;
                end
            end
            if (write_valid) begin
                pending_next[k][write_slot] = 1'b1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            pending_slots <= '0;
            pending_any <= '0;
        end else begin
            pending_slots <= pending_next;
            pending_any <= pending_some;
        end
    end

endmodule
