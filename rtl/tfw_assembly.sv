// Primitive assembly: decodes the topology stream and forms points, lines and triangles.
module tfw_assembly
    import tfw_pkg::*;
(
    input  logic             clock,
    input  logic             reset,
    input  logic             port_reset,
    input  logic             scan_enable,

    input  logic             topo_valid,
    input  logic [63:0]      topo_data,
    output logic             topo_ready,

    output logic             capture_open,
    output logic             status_clear,
    input  logic             bad_vertex,
    output logic             word_accepted,
    output logic             word_done,
    output logic [31:0]      word_slots,
    output logic [2:0]       use_valid,
    output logic [2:0][4:0]  use_slot,
    output logic [1:0]       held_valid,
    output logic [1:0][4:0]  held_slot,
    input  logic [3:0][31:0] pending_slots,
    input  logic [3:0]       pending_any,

    output logic             config_write_valid,
    output logic [7:0]       config_write_register,
    output logic [47:0]      config_write_value,
    input  logic             layout_ready,

    output logic             token_valid,
    input  logic             token_ready,
    output logic [2:0]       token_kind,
    output logic [1:0]       token_vertex_count,
    output logic [2:0][4:0]  token_slot,
    output logic [13:0]      token_primitive_id,
    output logic [7:0]       token_counter,
    output logic [7:0]       token_status,
    output logic             token_replay,
    input  logic             replay_clearing,
    input  logic             end_done
);

    // PORT REGISTERS AND SKID
    // The word at the head of assembly has a register of its own, loaded from
    // the oldest skid entry or straight from the port. Every accepted word is
    // also written into the next skid entry, which counts as filled only when
    // the word did not go straight to the head, so that the entry load enables
    // do not wait for the assembly decision.
    logic             accept;
    logic             head_valid;
    logic [63:0]      head_word;
    logic             head_clock;
    logic             head_free;
    logic             head_load;
    logic             head_done;
    logic [1:0]       skid_valid;
    logic [1:0][63:0] skid_word;
    logic             skid_read;
    logic             skid_write;
    logic [1:0]       skid_clock;
    logic             skid_ready;
    logic             straight;

    assign accept = topo_valid && topo_ready;
    assign skid_ready = skid_valid[skid_read];
    assign head_free = !head_valid || head_done;
    assign head_load = head_free && (skid_ready || accept);
    assign straight = accept && head_free && !skid_ready;

    tfw_clock_gate u_head_gate (
        .clock      (clock),
        .enable     (head_load),
        .test_enable(scan_enable),
        .gated_clock(head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_word <= skid_ready ? skid_word[skid_read] : topo_data;
    end

    for (genvar e = 0; e < 2; e++) begin : gen_skid
        logic [63:0] entry_word;

        tfw_clock_gate u_skid_gate (
            .clock      (clock),
            .enable     (accept && (skid_write == 1'(e))),
            .test_enable(scan_enable),
            .gated_clock(skid_clock[e])
        );

        always_ff @(posedge skid_clock[e]) begin
            entry_word <= topo_data;
        end

        assign skid_word[e] = entry_word;
    end

    // HEAD FIELDS
    logic [3:0]      head_type;
    logic [3:0]      head_count;
    logic [7:0]      head_restart;
    logic [7:0][4:0] head_slot;
    logic [7:0]      head_field;

    assign head_type = head_word[63:60];
    assign head_count = head_word[59:56];
    assign head_restart = head_word[55:48];
    assign head_field = head_word[55:48];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            head_slot[i] = head_word[5 * i +: 5];
        end
    end

    // STATE
    logic            open;
    logic [2:0]      topology;
    logic [2:0]      position;
    logic [1:0]      held_count;
    logic [1:0][4:0] held;
    logic            parity;
    logic [13:0]     primitive_id;
    logic            config_in_capture;
    logic            bad_word;
    logic [1:0]      settle;
    logic            end_wait;
    logic [7:0]      hit;

    // INDEX WORD STEP
    // One step forms at most one primitive. It takes the slots the next
    // primitive needs, and for lists also the leftover slots of the word when
    // they cannot complete another primitive.
    logic [1:0]      vertices;
    logic            strip;
    logic            fan;
    logic            line_strip;
    logic            list;
    logic [3:0]      available;
    logic [4:0][3:0] ahead_index;
    logic [4:0][4:0] ahead_slot;
    logic [4:0]      ahead_restart;
    logic [1:0]      held_effective;
    logic            parity_effective;
    logic [1:0]      need;
    logic [1:0]      discard_at;
    logic            form;
    logic            partial;
    logic [3:0]      leftover;
    logic            absorb;
    logic            index_finish;
    logic [2:0][4:0] corner;
    logic [7:0]      window;
    logic            blocked;

    always_comb begin
        case (topology)
            TOPOLOGY_POINTS: vertices = 2'd1;
            TOPOLOGY_LINE_LIST, TOPOLOGY_LINE_STRIP: vertices = 2'd2;
            default: vertices = 2'd3;
        endcase
        strip = topology == TOPOLOGY_TRIANGLE_STRIP;
        fan = topology == TOPOLOGY_TRIANGLE_FAN;
        line_strip = topology == TOPOLOGY_LINE_STRIP;
        list = !strip && !fan && !line_strip;
    end

    always_comb begin
        available = head_count - {1'b0, position};
        for (int k = 0; k < 5; k++) begin
            ahead_index[k] = {1'b0, position} + 4'(k);
            ahead_slot[k] = head_slot[ahead_index[k][2:0]];
            ahead_restart[k] = (ahead_index[k] < head_count) && head_restart[ahead_index[k][2:0]];
        end
    end

    always_comb begin
        held_effective = ahead_restart[0] ? 2'd0 : held_count;
        parity_effective = !ahead_restart[0] && parity;
        need = vertices - held_effective;

        if ((need >= 2'd2) && ahead_restart[1]) begin
            discard_at = 2'd1;
        end else if ((need == 2'd3) && ahead_restart[2]) begin
            discard_at = 2'd2;
        end else begin
            discard_at = 2'd0;
        end

        form = (discard_at == 2'd0) && (available >= {2'd0, need});
        partial = (discard_at == 2'd0) && (available < {2'd0, need});
        leftover = available - {2'd0, need};
        absorb = form && list && (leftover != 4'd0) && (leftover < {2'd0, vertices})
            && !((leftover == 4'd2) && ahead_restart[{1'b0, need} + 3'd1]);
        index_finish = partial || (form && ((leftover == 4'd0) || absorb));

        corner[0] = (held_effective != 2'd0) ? held[0] : ahead_slot[0];
        case (held_effective)
            2'd2: begin
                corner[1] = held[1];
                corner[2] = ahead_slot[0];
            end
            2'd1: begin
                corner[1] = ahead_slot[0];
                corner[2] = ahead_slot[1];
            end
            default: begin
                corner[1] = ahead_slot[1];
                corner[2] = ahead_slot[2];
            end
        endcase
    end

    // A step waits while any slot it may take has new contents that are not
    // yet in the window.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            window[i] = (3'(i) >= position) && (4'(i) < {1'b0, position} + 4'd5) && (4'(i) < head_count);
        end
        blocked = |(window & hit);
    end

    // WORD DECODE
    logic token_space;
    logic is_index;
    logic is_draw;
    logic is_batch;
    logic is_config;
    logic is_begin;
    logic is_end;
    logic is_query;
    logic index_ok;
    logic counter_ok;
    logic step_index;
    logic emit_primitive;
    logic emit_marker;
    logic do_draw;
    logic do_config;
    logic do_begin;
    logic do_end;
    logic do_batch;
    logic do_query;
    logic do_bad;

    assign token_space = !token_valid || token_ready;

    always_comb begin
        is_index = head_valid && (head_type == WORD_INDEX);
        is_draw = head_valid && (head_type == WORD_DRAW);
        is_batch = head_valid && (head_type == WORD_BATCH);
        is_config = head_valid && (head_type == WORD_CONFIG);
        is_begin = head_valid && (head_type == WORD_BEGIN);
        is_end = head_valid && (head_type == WORD_END);
        is_query = head_valid && (head_type == WORD_QUERY);
        index_ok = is_index && open && (head_count != 4'd0) && (head_count <= 4'd8);
        counter_ok = (head_field <= 8'h02) || (head_field[7:2] == 6'd1) || (head_field == 8'h08);

        step_index = index_ok && !blocked && token_space;
        emit_primitive = step_index && form;
        do_draw = is_draw && open;
        do_config = is_config;
        do_begin = is_begin && token_space && layout_ready && (settle == 2'd0);
        do_end = is_end && token_space;
        do_batch = is_batch && open && token_space;
        do_query = is_query && token_space;
        do_bad = head_valid && !index_ok && !do_draw && !is_config && !is_begin && !is_end
            && !(is_batch && open) && !is_query;
        emit_marker = do_begin || do_end || do_batch || do_query;

        head_done = (step_index && index_finish) || do_draw || do_config || emit_marker || do_bad;
    end

    // ASSEMBLY STATE
    always_ff @(posedge clock) begin
        if (reset) begin
            open <= 1'b0;
            topology <= TOPOLOGY_POINTS;
            position <= '0;
            held_count <= '0;
            parity <= 1'b0;
            primitive_id <= '0;
            config_in_capture <= 1'b0;
            bad_word <= 1'b0;
        end else begin
            if (step_index) begin
                if (discard_at != 2'd0) begin
                    position <= position + {1'b0, discard_at};
                    held_count <= '0;
                    parity <= 1'b0;
                end else if (partial) begin
                    position <= '0;
                    held_count <= held_effective + available[1:0];
                    parity <= parity_effective;
                end else begin
                    position <= index_finish ? 3'd0 : position + {1'b0, need};
                    if (strip) begin
                        held_count <= 2'd2;
                        parity <= !parity_effective;
                    end else if (fan) begin
                        held_count <= 2'd2;
                    end else if (line_strip) begin
                        held_count <= 2'd1;
                    end else begin
                        held_count <= absorb ? leftover[1:0] : 2'd0;
                    end
                end
            end
            if (do_draw || do_begin || do_end) begin
                position <= '0;
                held_count <= '0;
                parity <= 1'b0;
            end
            if (do_draw) begin
                topology <= (head_word[58:56] > TOPOLOGY_TRIANGLE_FAN) ? TOPOLOGY_POINTS : head_word[58:56];
            end

            if (emit_primitive) begin
                primitive_id <= primitive_id + 14'd1;
            end else if (do_batch) begin
                primitive_id <= '0;
            end

            if (do_begin) begin
                open <= 1'b1;
            end else if (do_end) begin
                open <= 1'b0;
            end

            if (do_begin) begin
                config_in_capture <= 1'b0;
            end else if (do_config && open) begin
                config_in_capture <= 1'b1;
            end

            if (do_begin) begin
                bad_word <= 1'b0;
            end else if (do_bad || (do_draw && (head_word[58:56] > TOPOLOGY_TRIANGLE_FAN))
                         || (do_query && !counter_ok)) begin
                bad_word <= 1'b1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (step_index && partial) begin
            held <= corner[1:0];
        end else if (step_index && form) begin
            if (strip) begin
                held <= corner[2:1];
            end else if (fan) begin
                held <= {corner[2], corner[0]};
            end else if (line_strip) begin
                held[0] <= corner[1];
            end else begin
                held <= {ahead_slot[{1'b0, need} + 3'd1], ahead_slot[need]};
            end
        end
    end

    assign held_valid = {held_count == 2'd2, held_count != 2'd0};
    assign held_slot = held;

    // PENDING SLOT HITS
    // The hits of the word that is at the head after this edge are registered
    // here. Beats accepted later are newer than that word and never block it,
    // and older beats only leave, so the registered hits can only be stale
    // towards waiting.
    logic       word_done_previous;
    logic [1:0] finished;
    logic [7:0] current_hit;
    logic [7:0] following_hit;
    logic       following_any;

    // The intake's tags do not yet count down for the words finished on the
    // last two edges, so a beat older than the head word has a tag of at most
    // their number. The slot of each position picks its bits first and that
    // number last. A word that goes straight from the port to the head waits
    // while any older beat is unwritten, because the port is too late for the
    // slot multiplexers; its exact hits follow from the head register a cycle
    // later.
    always_ff @(posedge clock) begin
        if (reset) begin
            word_done_previous <= 1'b0;
        end else begin
            word_done_previous <= word_done;
        end
    end

    assign finished = {1'b0, word_done} + {1'b0, word_done_previous};

    always_comb begin
        following_any = pending_any[finished + 2'd1];
        for (int i = 0; i < 8; i++) begin
            case (finished)
                2'd0: current_hit[i] = pending_slots[0][head_slot[i]];
                2'd1: current_hit[i] = pending_slots[1][head_slot[i]];
                default: current_hit[i] = pending_slots[2][head_slot[i]];
            endcase
            if (skid_ready) begin
                case (finished)
                    2'd0: following_hit[i] = pending_slots[1][skid_word[skid_read][5 * i +: 5]];
                    2'd1: following_hit[i] = pending_slots[2][skid_word[skid_read][5 * i +: 5]];
                    default: following_hit[i] = pending_slots[3][skid_word[skid_read][5 * i +: 5]];
                endcase
            end else begin
                following_hit[i] = following_any;
            end
        end
    end

    always_ff @(posedge clock) begin
        hit <= (head_done || !head_valid) ? following_hit : current_hit;
    end

    // CHANNEL CONTROL
    logic [1:0] skid_valid_next;
    logic       head_valid_next;
    logic [1:0] occupancy_bound;
    logic       end_wait_next;

    assign end_wait_next = (end_wait && !end_done) || (accept && (topo_data[63:60] == WORD_END));

    always_comb begin
        skid_valid_next = skid_valid;
        if (head_load && skid_ready) begin
            skid_valid_next[skid_read] = 1'b0;
        end
        if (accept && !straight) begin
            skid_valid_next[skid_write] = 1'b1;
        end
        head_valid_next = head_load || (head_valid && !head_done);
    end

    // The ready counts the words held after this edge as if none finished in
    // this cycle, to keep the assembly decision off it. That costs a cycle of
    // ready only while three words are waiting.
    always_comb begin
        if (accept) begin
            occupancy_bound = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]} + {1'b0, head_valid} + 2'd1;
        end else begin
            occupancy_bound = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]} + {1'b0, head_valid};
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            head_valid <= 1'b0;
            skid_valid <= '0;
            skid_read <= 1'b0;
            skid_write <= 1'b0;
            end_wait <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            if (head_load && skid_ready) begin
                skid_read <= !skid_read;
            end
            if (accept && !straight) begin
                skid_write <= !skid_write;
            end
            end_wait <= end_wait_next;
        end
    end

    // The ready falls one cycle ahead of the unit's own reset, so that no
    // word is taken on the edge where the reset reaches the logic.
    always_ff @(posedge clock) begin
        if (reset || port_reset) begin
            topo_ready <= 1'b0;
        end else begin
            topo_ready <= !replay_clearing && !end_wait_next && (occupancy_bound != 2'd3);
        end
    end

    // TOKEN REGISTER
    logic       token_clock;
    logic       token_load;
    logic [2:0] token_kind_next;

    assign token_load = emit_primitive || emit_marker;

    always_comb begin
        if (do_begin) begin
            token_kind_next = TOKEN_BEGIN;
        end else if (do_end) begin
            token_kind_next = TOKEN_END;
        end else if (do_batch) begin
            token_kind_next = TOKEN_BATCH;
        end else if (do_query) begin
            token_kind_next = TOKEN_QUERY;
        end else begin
            token_kind_next = TOKEN_PRIMITIVE;
        end
    end

    tfw_clock_gate u_token_gate (
        .clock      (clock),
        .enable     (token_load),
        .test_enable(scan_enable),
        .gated_clock(token_clock)
    );

    always_ff @(posedge token_clock) begin
        token_kind <= token_kind_next;
        token_vertex_count <= vertices;
        token_slot[0] <= (strip && parity_effective) ? corner[1] : corner[0];
        token_slot[1] <= (strip && parity_effective) ? corner[0] : corner[1];
        token_slot[2] <= corner[2];
        token_primitive_id <= primitive_id;
        token_counter <= head_field;
        token_replay <= head_word[56];
        token_status <= '0;
        token_status[STATUS_CONFIG_IN_CAPTURE] <= config_in_capture;
        token_status[STATUS_BAD_WORD] <= bad_word;
        // The intake clears bad_vertex an edge after the begin, so a query
        // decoded in that cycle is masked here.
        token_status[STATUS_BAD_VERTEX] <= bad_vertex && !status_clear;
        token_status[STATUS_CAPTURE_OPEN] <= open;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            token_valid <= 1'b0;
        end else begin
            token_valid <= token_load || (token_valid && !token_ready);
        end
    end

    // INTAKE ORDERING
    always_ff @(posedge clock) begin
        if (reset) begin
            word_accepted <= 1'b0;
            word_done <= 1'b0;
            use_valid <= '0;
            capture_open <= 1'b0;
            status_clear <= 1'b0;
        end else begin
            word_accepted <= accept;
            word_done <= head_done;
            use_valid <= {3{emit_primitive}} & {vertices == 2'd3, vertices != 2'd1, 1'b1};
            capture_open <= (do_begin || (open && !do_end)) && !end_wait_next;
            status_clear <= do_begin;
        end
    end

    assign use_slot = token_slot;

    // SLOTS OF THE ACCEPTED WORD
    // Every accepted word is in the skid entry it was written to for one
    // cycle, so its slots are decoded from there beside word_accepted.
    logic        accepted_entry;
    logic [63:0] accepted_word;

    always_ff @(posedge clock) begin
        if (accept) begin
            accepted_entry <= skid_write;
        end
    end

    assign accepted_word = skid_word[accepted_entry];

    always_comb begin
        word_slots = '0;
        for (int i = 0; i < 8; i++) begin
            if ((accepted_word[63:60] == WORD_INDEX) && (4'(i) < accepted_word[59:56])) begin
                word_slots[accepted_word[5 * i +: 5]] = 1'b1;
            end
        end
    end

    // CONFIGURATION WRITES
    // A begin is held for three cycles after a configuration write, so that
    // the layout of the new declaration has lowered layout_ready by then.
    logic config_clock;

    tfw_clock_gate u_config_gate (
        .clock      (clock),
        .enable     (do_config && !open),
        .test_enable(scan_enable),
        .gated_clock(config_clock)
    );

    always_ff @(posedge config_clock) begin
        config_write_register <= head_field;
        config_write_value <= head_word[47:0];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            config_write_valid <= 1'b0;
            settle <= '0;
        end else begin
            config_write_valid <= do_config && !open;
            if (do_config && !open) begin
                settle <= 2'd3;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
        end
    end

endmodule
