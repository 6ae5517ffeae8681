// Pack: fit check, read schedule, bank reads, crossbar and per-buffer rotate.
module tfw_pack #(
    parameter int LANES = 16
) (
    input  logic                   clock,
    input  logic                   reset,
    input  logic                   scan_enable,

    // TOKENS
    input  logic                   token_valid,
    output logic                   token_ready,
    input  logic [2:0]             token_kind,
    input  logic [1:0]             token_vertex_count,
    input  logic [2:0][4:0]        token_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [13:0]            token_primitive_id,   // replay has already used it
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                   token_skip,
    input  logic [7:0]             token_counter,
    input  logic [7:0]             token_status,

    // DECLARATION
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0][39:2]       buffer_base,          // only the low bits place entries
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0][31:2]       buffer_size,
    input  logic [3:0][11:2]       buffer_stride,
    input  logic [3:0]             buffer_used,
    input  logic [3:1][6:0]        component_start,
    input  logic [6:0]             component_count,
    input  logic                   bad_declaration,
    input  logic [11:0][7:0]       schedule_word_valid,
    input  logic [11:0][7:0][1:0]  schedule_vertex,
    input  logic [11:0][7:0][4:0]  schedule_word,
    input  logic [11:0][7:0][1:0]  schedule_word_high,
    input  logic [11:0][2:0]       schedule_rotation,
    input  logic [2:0][3:0]        schedule_last_step,

    // WINDOW
    output logic [7:0]             window_read_enable,
    output logic [7:0][6:0]        window_read_address,
    input  logic [7:0][63:0]       window_read_data,
    output logic [2:0]             slot_release_valid,
    output logic [2:0][4:0]        slot_release_slot,

    // QUEUE
    input  logic                   stall_next,
    output logic                   pack_valid,
    output logic                   pack_marker,
    output logic [2:0]             pack_marker_kind,
    output logic [7:0]             pack_marker_counter,
    output logic [47:0]            pack_marker_value,
    output logic [3:0][15:0][31:0] pack_data,
    output logic [3:0][15:0]       pack_first_mask,
    output logic [3:0][15:0]       pack_rest_mask,
    output logic [3:0]             pack_break,
    output logic [3:0]             pack_new_entry,
    output logic [3:0][6:0]        pack_skip,
    output logic [3:0][1:0]        pack_completions,
    output logic                   pack_next_valid,
    output logic [3:0][1:0]        pack_next_completions,

    // WRITE-OUT
    input  logic                   marker_credit_return
);

    import tfw_pkg::*;

    localparam int PASSES = (LANES >= 16) ? 1 : 2;
    localparam int STAGES = $clog2(LANES);
    localparam int GROUPS = (LANES + 3) / 4;
    localparam logic [2:0] MARKER_CREDITS = 3'd4;

    // STALL COPIES
    // The queue predicts its stall a cycle ahead. Each register group takes its
    // own copy, placed beside the clock gates that it drives.
    logic             hold_issue;
    logic [5:1]       hold_control;
    logic [7:0]       hold_bank;
    logic [GROUPS-1:0] hold_lane;
    logic [3:0]       hold_pack;
    logic [3:0]       hold_place;

    always_ff @(posedge clock) begin
        if (reset) begin
            hold_issue <= 1'b0;
            hold_control <= '0;
            hold_bank <= '0;
            hold_lane <= '0;
            hold_pack <= '0;
            hold_place <= '0;
        end else begin
            hold_issue <= stall_next;
            hold_control <= {5{stall_next}};
            hold_bank <= {8{stall_next}};
            hold_lane <= {GROUPS{stall_next}};
            hold_pack <= {4{stall_next}};
            hold_place <= {4{stall_next}};
        end
    end

    // TOKEN ACCEPTANCE
    logic       busy;
    logic       busy_issue;
    logic [2:0] credits;
    logic       credit_available;
    logic [2:0] held_valid;
    logic [2:0] release_busy;
    logic       is_primitive;
    logic       is_marker;
    logic       skip_token;
    logic       held_drains;
    logic       accept;
    logic       accept_skip;
    logic       accept_check;
    logic       accept_written;
    logic       accept_lost;
    logic       accept_marker;
    logic       lost;

    assign is_primitive = token_kind == TOKEN_PRIMITIVE;
    assign is_marker = token_kind == TOKEN_QUERY || token_kind == TOKEN_BEGIN || token_kind == TOKEN_END;
    assign skip_token = is_primitive && token_skip;
    assign held_drains = (held_valid & release_busy) == 3'b000;

    // A skipped primitive needs only a free release register, so that it never
    // takes a read cycle. Others wait for the sequencer and for the release
    // register to empty, so that a new step's releases always find their ports.
    always_comb begin
        if (skip_token)
            token_ready = !hold_issue && held_drains;
        else
            token_ready = !hold_issue && !busy && held_valid == 3'b000 && (!is_marker || credit_available);
    end

    assign accept = token_valid && token_ready;
    assign accept_skip = accept && skip_token;
    assign accept_check = accept && is_primitive && !token_skip;
    assign accept_written = accept_check && !lost;
    assign accept_lost = accept_check && lost;
    assign accept_marker = accept && is_marker;

    // FIT CHECK AND COUNTERS
    logic [3:0][12:2] fit_address;
    logic [47:0]      query_value;
    logic [47:0]      end_value;

    tfw_pack_fit u_fit (
        .clock            (clock),
        .reset            (reset),
        .scan_enable      (scan_enable),
        .buffer_base      (buffer_base),
        .buffer_size      (buffer_size),
        .buffer_stride    (buffer_stride),
        .buffer_used      (buffer_used),
        .bad_declaration  (bad_declaration),
        .vertex_count     (token_vertex_count),
        .query_counter    (token_counter),
        .query_status     (token_status),
        .capture_begin    (accept_marker && token_kind == TOKEN_BEGIN),
        .primitive_skipped(accept_skip),
        .primitive_checked(accept_check),
        .lost             (lost),
        .buffer_address   (fit_address),
        .query_value      (query_value),
        .end_value        (end_value)
    );

    // MARKER CREDITS
    // Markers wait in the write-out for the response channel. A marker enters
    // only when the write-out has a place for it.
    logic [2:0] credits_next;

    assign credits_next = credits - 3'(accept_marker) + 3'(marker_credit_return);

    always_ff @(posedge clock) begin
        if (reset) begin
            credits <= MARKER_CREDITS;
            credit_available <= 1'b1;
        end else begin
            credits <= credits_next;
            credit_available <= credits_next != 3'd0;
        end
    end

    // SCHEDULE TABLE
    // Padded to sixteen steps so that no index runs past the end.
    logic [15:0][7:0]      table_valid;
    logic [15:0][7:0][1:0] table_vertex;
    logic [15:0][7:0][4:0] table_word;
    logic [15:0][7:0][1:0] table_high;
    logic [15:0][2:0]      table_rotation;

    assign table_valid = {32'h0, schedule_word_valid};
    assign table_vertex = {64'h0, schedule_vertex};
    assign table_word = {160'h0, schedule_word};
    assign table_high = {64'h0, schedule_word_high};
    assign table_rotation = {12'h0, schedule_rotation};

    // SEQUENCER
    // A busy sequencer issues from registers, because the lanes, bank reads
    // and releases of its next step are worked out a cycle ahead. A new
    // primitive issues step 0, whose entry does not change during a capture.
    logic [2:0][4:0]       current_slot;
    logic [1:0]            current_vertex_count;
    logic [3:0]            current_step;
    logic                  current_second;
    logic [3:0]            current_last;
    logic [3:0][12:2]      current_address;
    logic [7:0]            current_bank_live;
    logic [7:0][1:0]       current_bank_vertex;
    logic [7:0][1:0]       current_bank_high;
    logic [2:0]            current_rotation;
    logic [2:0]            current_release;
    logic [LANES-1:0]      current_lane_valid;
    logic [LANES-1:0][1:0] current_lane_buffer;
    logic [LANES-1:0][1:0] current_lane_vertex;
    logic [LANES-1:0]      current_lane_starts;
    logic                  sequencer_clock;

    logic [3:0][4:0]  issue_slot;
    logic [1:0]       issue_vertex_count;
    logic [3:0]       issue_last;
    logic [3:0][12:2] issue_address;
    logic             issue_read;
    logic             issue_second;
    logic [7:0]       issue_bank_live;
    logic [7:0][1:0]  issue_bank_vertex;
    logic [7:0][1:0]  issue_bank_high;
    logic [2:0]       issue_rotation;
    logic [7:0]       issue_bank_read;
    logic [7:0][6:0]  issue_bank_address;
    logic [2:0]       issue_release;

    // Step 0 of the token's primitive.
    logic [7:0]            first_bank_live;
    logic [7:0][1:0]       first_bank_vertex;
    logic [7:0][1:0]       first_bank_high;
    logic                  first_second;
    logic [2:0]            first_release;
    logic [LANES-1:0]      first_lane_valid;
    logic [LANES-1:0][1:0] first_lane_buffer;
    logic [LANES-1:0][1:0] first_lane_vertex;
    logic [LANES-1:0]      first_lane_starts;

    always_comb begin
        first_second = 1'b0;
        for (int m = 0; m < 8; m++)
            if (PASSES == 2 && 2 * m + 1 >= LANES)
                first_second = first_second || (table_valid[0][m] && table_vertex[0][m] < token_vertex_count);
        for (int q = 0; q < 8; q++) begin
            logic [2:0] m;
            m = 3'(q) - table_rotation[0];
            first_bank_live[q] = table_valid[0][m] && table_vertex[0][m] < token_vertex_count;
            first_bank_vertex[q] = table_vertex[0][m];
            first_bank_high[q] = table_high[0][m];
        end
        for (int k = 0; k < 3; k++)
            first_release[k] = 2'(k) < token_vertex_count && schedule_last_step[k] == 4'd0;
    end

    tfw_pack_lanes #(
        .LANES(LANES)
    ) u_first_lanes (
        .pass           (1'b0),
        .vertex_count   (token_vertex_count),
        .word_valid     (table_valid[0]),
        .word_vertex    (table_vertex[0]),
        .word_index     (table_word[0]),
        .component_start(component_start),
        .component_count(component_count),
        .lane_valid     (first_lane_valid),
        .lane_buffer    (first_lane_buffer),
        .lane_vertex    (first_lane_vertex),
        .lane_starts    (first_lane_starts)
    );

    // The step that issues now.
    assign issue_slot = busy_issue ? {5'd0, current_slot} : {5'd0, token_slot};
    assign issue_vertex_count = busy_issue ? current_vertex_count : token_vertex_count;
    assign issue_address = busy_issue ? current_address : fit_address;
    assign issue_read = busy || accept_written;
    assign issue_second = busy_issue ? current_second : first_second;
    assign issue_bank_live = busy_issue ? current_bank_live : first_bank_live;
    assign issue_bank_vertex = busy_issue ? current_bank_vertex : first_bank_vertex;
    assign issue_bank_high = busy_issue ? current_bank_high : first_bank_high;
    assign issue_rotation = busy_issue ? current_rotation : table_rotation[0];

    always_comb begin
        issue_last = schedule_last_step[0];
        if (issue_vertex_count == 2'd2)
            issue_last = schedule_last_step[1];
        if (issue_vertex_count == 2'd3)
            issue_last = schedule_last_step[2];
        if (busy_issue)
            issue_last = current_last;
        for (int q = 0; q < 8; q++) begin
            issue_bank_read[q] = issue_read && issue_bank_live[q];
            issue_bank_address[q] = {issue_slot[issue_bank_vertex[q]], issue_bank_high[q]};
        end
        for (int k = 0; k < 3; k++) begin
            release_busy[k] = busy && current_release[k];
            issue_release[k] = busy_issue ? current_release[k] : accept_written && first_release[k];
        end
    end

    // The step after the one issued, or the same step again for its second pass.
    logic [3:0]            fetch_step;       // current step + 1 while busy, else 1
    logic                  busy_next;
    logic [3:0]            step_next;
    logic [7:0]            fetch_valid;
    logic [7:0][1:0]       fetch_vertex;
    logic [7:0][4:0]       fetch_word;
    logic [7:0][1:0]       fetch_high;
    logic [2:0]            fetch_rotation;
    logic [2:0]            fetch_release;
    logic                  fetch_second;
    logic [7:0]            fetch_bank_live;
    logic [7:0][1:0]       fetch_bank_vertex;
    logic [7:0][1:0]       fetch_bank_high;
    logic [LANES-1:0]      fetch_lane_valid;
    logic [LANES-1:0][1:0] fetch_lane_buffer;
    logic [LANES-1:0][1:0] fetch_lane_vertex;
    logic [LANES-1:0]      fetch_lane_starts;


    if (PASSES == 2) begin : gen_second_pass
        // The entry of the step in issue, for the lanes of its second pass.
        logic [7:0]      step_valid;
        logic [7:0][1:0] step_vertex;
        logic [7:0][4:0] step_word;
        logic [7:0][1:0] step_high;
        logic [2:0]      step_rotation;

        always_ff @(posedge sequencer_clock) begin
            if (!issue_second) begin
                step_valid <= table_valid[fetch_step];
                step_vertex <= table_vertex[fetch_step];
                step_word <= table_word[fetch_step];
                step_high <= table_high[fetch_step];
                step_rotation <= table_rotation[fetch_step];
            end
        end

        always_comb begin
            fetch_valid = table_valid[fetch_step];
            fetch_vertex = table_vertex[fetch_step];
            fetch_word = table_word[fetch_step];
            fetch_high = table_high[fetch_step];
            fetch_rotation = table_rotation[fetch_step];
            if (issue_second && busy) begin
                fetch_valid = step_valid;
                fetch_vertex = step_vertex;
                fetch_word = step_word;
                fetch_high = step_high;
                fetch_rotation = step_rotation;
            end else if (issue_second) begin
                fetch_valid = table_valid[0];
                fetch_vertex = table_vertex[0];
                fetch_word = table_word[0];
                fetch_high = table_high[0];
                fetch_rotation = table_rotation[0];
            end
        end
    end else begin : gen_one_pass
`ifdef TFW_GRADE_1G5
        // The entry of the next step is read a cycle ahead into registers,
        // so that the lanes start from flops. This relies on the table
        // holding still while the sequencer is busy. An idle sequencer
        // reloads step 1 on every edge, which picks up a new declaration
        // long before its first primitive arrives.
        logic entry_clock;

        tfw_clock_gate u_entry_gate (
            .clock      (clock),
            .enable     (!hold_issue || !busy),
            .test_enable(scan_enable),
            .gated_clock(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (!reset && !hold_issue && busy_next) begin
                fetch_valid <= table_valid[fetch_step + 4'd1];
                fetch_vertex <= table_vertex[fetch_step + 4'd1];
                fetch_word <= table_word[fetch_step + 4'd1];
                fetch_high <= table_high[fetch_step + 4'd1];
                fetch_rotation <= table_rotation[fetch_step + 4'd1];
            end else begin
                fetch_valid <= table_valid[1];
                fetch_vertex <= table_vertex[1];
                fetch_word <= table_word[1];
                fetch_high <= table_high[1];
                fetch_rotation <= table_rotation[1];
            end
        end

`ifndef SYNTHESIS
        // The check waits for the first reset edge. Started from random
        // register values (+verilator+rand+reset+2) it failed on the first
        // two edges, while reset_pack in the top still held its start value.
        logic reset_seen = 1'b0;

        always @(posedge clock)
            if (reset)
                reset_seen <= 1'b1;

        fetch_entry_current: assert property (@(posedge clock) disable iff (reset || !reset_seen)
            !hold_issue && (busy || accept_written)
            |-> fetch_valid == table_valid[fetch_step] && fetch_vertex == table_vertex[fetch_step]
                && fetch_word == table_word[fetch_step] && fetch_high == table_high[fetch_step]
                && fetch_rotation == table_rotation[fetch_step]);
`endif
`else
        always_comb begin
            fetch_valid = table_valid[fetch_step];
            fetch_vertex = table_vertex[fetch_step];
            fetch_word = table_word[fetch_step];
            fetch_high = table_high[fetch_step];
            fetch_rotation = table_rotation[fetch_step];
        end
`endif
    end

    always_comb begin
        fetch_second = 1'b0;
        for (int m = 0; m < 8; m++)
            if (PASSES == 2 && 2 * m + 1 >= LANES)
                fetch_second = fetch_second || (fetch_valid[m] && fetch_vertex[m] < issue_vertex_count);
        fetch_second = fetch_second && !issue_second;
        for (int q = 0; q < 8; q++) begin
            logic [2:0] m;
            m = 3'(q) - fetch_rotation;
            fetch_bank_live[q] = fetch_valid[m] && fetch_vertex[m] < issue_vertex_count && !issue_second;
            fetch_bank_vertex[q] = fetch_vertex[m];
            fetch_bank_high[q] = fetch_high[m];
        end
        for (int k = 0; k < 3; k++)
            fetch_release[k] = !issue_second && 2'(k) < issue_vertex_count && schedule_last_step[k] == fetch_step;
    end

    tfw_pack_lanes #(
        .LANES(LANES)
    ) u_fetch_lanes (
        .pass           (issue_second),
        .vertex_count   (issue_vertex_count),
        .word_valid     (fetch_valid),
        .word_vertex    (fetch_vertex),
        .word_index     (fetch_word),
        .component_start(component_start),
        .component_count(component_count),
        .lane_valid     (fetch_lane_valid),
        .lane_buffer    (fetch_lane_buffer),
        .lane_vertex    (fetch_lane_vertex),
        .lane_starts    (fetch_lane_starts)
    );

    always_comb begin
        busy_next = 1'b0;
        step_next = fetch_step;
        if (busy) begin
            busy_next = issue_second || current_step != current_last;
            if (issue_second)
                step_next = current_step;
        end else if (accept_written) begin
            busy_next = issue_second || issue_last != 4'd0;
            if (issue_second)
                step_next = 4'd0;
        end
    end

    // The busy flag has a second copy for the wide selects of the issue.
    always_ff @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
            busy_issue <= 1'b0;
            fetch_step <= 4'd1;
        end else if (!hold_issue) begin
            busy <= busy_next;
            busy_issue <= busy_next;
            fetch_step <= busy_next ? step_next + 4'd1 : 4'd1;
        end
    end

    tfw_clock_gate u_sequencer_gate (
        .clock      (clock),
        .enable     (!hold_issue && (busy || accept_written)),
        .test_enable(scan_enable),
        .gated_clock(sequencer_clock)
    );

    always_ff @(posedge sequencer_clock) begin
        if (!busy) begin
            current_slot <= token_slot;
            current_vertex_count <= token_vertex_count;
            current_last <= issue_last;
            current_address <= fit_address;
        end
        current_step <= step_next;
        current_release <= fetch_release;
        current_rotation <= fetch_rotation;
        current_bank_live <= fetch_bank_live;
        current_bank_vertex <= fetch_bank_vertex;
        current_bank_high <= fetch_bank_high;
        current_lane_valid <= fetch_lane_valid;
        current_lane_buffer <= fetch_lane_buffer;
        current_lane_vertex <= fetch_lane_vertex;
        current_lane_starts <= fetch_lane_starts;
    end

    // LANES OF THE ISSUED STEP
    logic [LANES-1:0]      issue_lane_valid;
    logic [LANES-1:0][1:0] issue_lane_buffer;
    logic [LANES-1:0][1:0] issue_lane_vertex;
    logic [LANES-1:0]      issue_lane_starts;

    assign issue_lane_valid = busy_issue ? current_lane_valid : first_lane_valid;
    assign issue_lane_buffer = busy_issue ? current_lane_buffer : first_lane_buffer;
    assign issue_lane_vertex = busy_issue ? current_lane_vertex : first_lane_vertex;
    assign issue_lane_starts = busy_issue ? current_lane_starts : first_lane_starts;

    // ISSUE REGISTER
    logic                  a_valid;
    logic                  a_marker;
    logic [2:0]            a_kind;
    logic [7:0]            a_counter;
    logic [47:0]           a_value;
    logic [LANES-1:0]      a_lane_valid;
    logic [LANES-1:0][1:0] a_lane_buffer;
    logic [LANES-1:0][1:0] a_lane_vertex;
    logic [LANES-1:0]      a_lane_starts;
    logic [2:0]            a_rotation;
    logic [3:0][12:2]      a_address;
    logic [7:0]            a_bank_read;
    logic [2:0]            a_release;
    logic [2:0][4:0]       a_slot;
    logic                  issue_clock;
    logic                  issue_any;
    logic [47:0]           marker_value;

    assign issue_any = issue_read || accept_marker;

    always_comb begin
        marker_value = '0;
        if (token_kind == TOKEN_QUERY)
            marker_value = query_value;
        if (token_kind == TOKEN_END)
            marker_value = end_value;
    end

    always_ff @(posedge clock) begin
        if (reset)
            a_valid <= 1'b0;
        else if (!hold_issue)
            a_valid <= issue_any;
    end

    tfw_clock_gate u_issue_gate (
        .clock      (clock),
        .enable     (!hold_issue && issue_any),
        .test_enable(scan_enable),
        .gated_clock(issue_clock)
    );

    always_ff @(posedge issue_clock) begin
        a_marker <= !issue_read;
        a_kind <= token_kind;
        a_counter <= token_counter;
        a_value <= marker_value;
        a_lane_valid <= issue_lane_valid;
        a_lane_buffer <= issue_lane_buffer;
        a_lane_vertex <= issue_lane_vertex;
        a_lane_starts <= issue_lane_starts;
        a_rotation <= issue_rotation;
        a_address <= issue_address;
        a_bank_read <= issue_bank_read;
        a_release <= issue_release;
        a_slot <= issue_slot[2:0];
        window_read_address <= issue_bank_address;
    end

    // BANK READ ENABLES AND RELEASES
    // A step held by the stall must not be sampled again by the banks, whose
    // output still holds the previous step, so the enables drop with the stall.
    // The use of a vertex returns at the edge on which its last read is sampled.
    logic [7:0]      bank_read_next;
    logic [2:0]      release_next;
    logic [2:0][4:0] release_slot_next;
    logic [2:0][4:0] held_slot;

    // A held release leaves on its port unless a busy sequencer returns a use
    // there in the same cycle. Both choices come from flops.
    logic [2:0] held_leaves;

    assign bank_read_next = hold_issue ? (a_valid ? a_bank_read : 8'h00) : issue_bank_read;
    assign release_next = hold_issue ? (a_valid ? a_release : 3'b000) : issue_release;
    assign release_slot_next = hold_issue ? a_slot : issue_slot[2:0];
    assign held_leaves = held_valid & ~(hold_issue ? (a_valid ? a_release : 3'b000) : release_busy);

    always_ff @(posedge clock) begin
        if (reset) begin
            window_read_enable <= '0;
            slot_release_valid <= '0;
            held_valid <= '0;
        end else begin
            window_read_enable <= stall_next ? 8'h00 : bank_read_next;
            for (int k = 0; k < 3; k++) begin
                slot_release_valid[k] <= held_leaves[k] || (release_next[k] && !stall_next);
                held_valid[k] <= held_valid[k] && !held_leaves[k];
            end
            if (accept_skip || accept_lost)
                for (int k = 0; k < 3; k++)
                    held_valid[k] <= 2'(k) < token_vertex_count;
        end
    end

    always_ff @(posedge clock) begin
        for (int k = 0; k < 3; k++)
            slot_release_slot[k] <= held_leaves[k] ? held_slot[k] : release_slot_next[k];
        if (accept_skip || accept_lost)
            held_slot <= token_slot;
    end

    // LANE MEMBERSHIP
    logic [3:0][LANES-1:0] lane_member;
    logic [3:0][4:0]       lane_count;
    logic [3:0][1:0]       lane_first_vertex;
    logic [3:0]            lane_first_starts;

    tfw_pack_members #(
        .LANES(LANES)
    ) u_members (
        .lane_valid  (a_lane_valid),
        .lane_buffer (a_lane_buffer),
        .lane_vertex (a_lane_vertex),
        .lane_starts (a_lane_starts),
        .member      (lane_member),
        .member_count(lane_count),
        .first_vertex(lane_first_vertex),
        .first_starts(lane_first_starts)
    );

    // CONTROL STAGE 1
    logic                  c1_valid;
    logic                  c1_marker;
    logic [2:0]            c1_kind;
    logic [7:0]            c1_counter;
    logic [47:0]           c1_value;
    logic                  c1_bank_load;
    logic [2:0]            c1_rotation;
    logic [3:0][LANES-1:0] c1_member;
    logic [3:0][4:0]       c1_count;
    logic [3:0][1:0]       c1_first_vertex;
    logic [3:0]            c1_first_starts;
    logic [3:0][2:0][12:2] c1_vertex_address;
    logic                  c1_clock;

    always_ff @(posedge clock) begin
        if (reset)
            c1_valid <= 1'b0;
        else if (!hold_control[1])
            c1_valid <= a_valid;
    end

    tfw_clock_gate u_control1_gate (
        .clock      (clock),
        .enable     (!hold_control[1] && a_valid),
        .test_enable(scan_enable),
        .gated_clock(c1_clock)
    );

    always_ff @(posedge c1_clock) begin
        c1_marker <= a_marker;
        c1_kind <= a_kind;
        c1_counter <= a_counter;
        c1_value <= a_value;
        c1_rotation <= a_rotation;
        c1_member <= lane_member;
        c1_count <= lane_count;
        c1_first_vertex <= lane_first_vertex;
        c1_first_starts <= lane_first_starts;
        for (int b = 0; b < 4; b++) begin
            c1_vertex_address[b][0] <= a_address[b];
            c1_vertex_address[b][1] <= a_address[b] + 11'(buffer_stride[b]);
            c1_vertex_address[b][2] <= a_address[b] + {buffer_stride[b], 1'b0};
        end
    end

    // RUN PLACEMENT AND PACKING SHIFTS
    logic [3:0][3:0]            place_position;
    logic [3:0]                 place_break;
    logic [3:0]                 place_new_entry;
    logic [3:0][6:0]            place_skip;
    logic [3:0][1:0]            place_completions;
    logic [3:0][LANES-1:0][3:0] lane_shift;

    for (genvar b = 0; b < 4; b++) begin : gen_place
        tfw_pack_tracker u_tracker (
            .clock         (clock),
            .reset         (reset),
            .advance       (c1_valid && !hold_control[2]),
            .step          (!c1_marker),
            .capture_begin (c1_marker && c1_kind == TOKEN_BEGIN),
            .capture_end   (c1_marker && c1_kind == TOKEN_END),
            .base_block    (buffer_base[b][12:6]),
            .run_length    (c1_count[b]),
            .first_vertex  (c1_first_vertex[b]),
            .first_starts  (c1_first_starts[b]),
            .vertex_address({c1_vertex_address[b][0], c1_vertex_address[b]}),
            .position      (place_position[b]),
            .entry_break   (place_break[b]),
            .new_entry     (place_new_entry[b]),
            .skip          (place_skip[b]),
            .completions   (place_completions[b])
        );

        tfw_pack_compact_shift #(
            .LANES(LANES)
        ) u_shift (
            .member(c1_member[b]),
            .shift (lane_shift[b])
        );
    end

    // CONTROL STAGE 2
    logic                       c2_valid;
    logic                       c2_marker;
    logic [2:0]                 c2_kind;
    logic [7:0]                 c2_counter;
    logic [47:0]                c2_value;
    logic                       c2_pass;
    logic [2:0]                 c2_rotation;
    logic [3:0][LANES-1:0]      c2_member;
    logic [3:0][LANES-1:0][3:0] c2_shift;
    logic [3:0][3:0]            c2_position;
    logic [3:0][4:0]            c2_count;
    logic [3:0]                 c2_break;
    logic [3:0]                 c2_new_entry;
    logic [3:0][6:0]            c2_skip;
    logic [3:0][1:0]            c2_completions;
    logic                       c2_clock;

    always_ff @(posedge clock) begin
        if (reset)
            c2_valid <= 1'b0;
        else if (!hold_control[2])
            c2_valid <= c1_valid;
    end

    tfw_clock_gate u_control2_gate (
        .clock      (clock),
        .enable     (!hold_control[2] && c1_valid),
        .test_enable(scan_enable),
        .gated_clock(c2_clock)
    );

    always_ff @(posedge c2_clock) begin
        c2_marker <= c1_marker;
        c2_kind <= c1_kind;
        c2_counter <= c1_counter;
        c2_value <= c1_value;
        c2_rotation <= c1_rotation;
        c2_member <= c1_member;
        c2_shift <= lane_shift;
        c2_position <= place_position;
        c2_count <= c1_count;
        c2_break <= place_break;
        c2_new_entry <= place_new_entry;
        c2_skip <= place_skip;
        c2_completions <= place_completions;
    end

    // SECOND PASS
    // Below 16 lanes, a step whose components do not fit takes a second pass.
    if (PASSES == 2) begin : gen_pass
        logic current_pass;
        logic issue_pass;
        logic a_pass;
        logic c1_pass;

        assign issue_pass = busy && current_pass;

        always_ff @(posedge sequencer_clock) begin
            current_pass <= issue_second;
            current_second <= fetch_second;
        end

        always_ff @(posedge issue_clock)
            a_pass <= issue_pass;

        always_ff @(posedge c1_clock) begin
            c1_pass <= a_pass;
            c1_bank_load <= !a_marker && !a_pass;
        end

        always_ff @(posedge c2_clock)
            c2_pass <= c1_pass;
    end else begin : gen_one_pass_only
        assign current_second = 1'b0;
        assign c2_pass = 1'b0;
        assign c1_bank_load = !c1_marker;
    end

    // DWORD MASKS AND NETWORK SELECTS
    logic [3:0][STAGES-1:0][LANES-1:0] network_select;
    logic [3:0][15:0]                  first_mask;
    logic [3:0][15:0]                  rest_mask;

    for (genvar b = 0; b < 4; b++) begin : gen_select
        tfw_pack_compact_select #(
            .LANES (LANES),
            .STAGES(STAGES)
        ) u_select (
            .member(c2_member[b]),
            .shift (c2_shift[b]),
            .select(network_select[b])
        );
    end

    // A buffer with no run in the step gets empty masks whatever its position.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [4:0] run_end;
            run_end = {1'b0, c2_position[b]} + c2_count[b];
            for (int d = 0; d < 16; d++) begin
                first_mask[b][d] = c2_count[b] != 5'd0 && 5'(d) >= {1'b0, c2_position[b]} && 5'(d) < run_end;
                rest_mask[b][d] = c2_count[b] != 5'd0 && 5'(d + 16) < run_end;
            end
        end
    end

    // CONTROL STAGE 3
    logic                              c3_valid;
    logic                              c3_marker;
    logic [2:0]                        c3_kind;
    logic [7:0]                        c3_counter;
    logic [47:0]                       c3_value;
    logic [3:0][STAGES-1:0][LANES-1:0] c3_select;
    logic [3:0][3:0]                   c3_position;
    logic [3:0][15:0]                  c3_first_mask;
    logic [3:0][15:0]                  c3_rest_mask;
    logic [3:0]                        c3_break;
    logic [3:0]                        c3_new_entry;
    logic [3:0][6:0]                   c3_skip;
    logic [3:0][1:0]                   c3_completions;
    logic                              c3_clock;

    always_ff @(posedge clock) begin
        if (reset)
            c3_valid <= 1'b0;
        else if (!hold_control[3])
            c3_valid <= c2_valid;
    end

    tfw_clock_gate u_control3_gate (
        .clock      (clock),
        .enable     (!hold_control[3] && c2_valid),
        .test_enable(scan_enable),
        .gated_clock(c3_clock)
    );

    always_ff @(posedge c3_clock) begin
        c3_marker <= c2_marker;
        c3_kind <= c2_kind;
        c3_counter <= c2_counter;
        c3_value <= c2_value;
        c3_select <= network_select;
        c3_position <= c2_position;
        c3_first_mask <= first_mask;
        c3_rest_mask <= rest_mask;
        c3_break <= c2_break;
        c3_new_entry <= c2_new_entry;
        c3_skip <= c2_skip;
        c3_completions <= c2_completions;
    end

    // CONTROL STAGE 4
    logic             c4_valid;
    logic             c4_marker;
    logic [2:0]       c4_kind;
    logic [7:0]       c4_counter;
    logic [47:0]      c4_value;
    logic [3:0][3:0]  c4_position;
    logic [3:0][15:0] c4_first_mask;
    logic [3:0][15:0] c4_rest_mask;
    logic [3:0]       c4_break;
    logic [3:0]       c4_new_entry;
    logic [3:0][6:0]  c4_skip;
    logic [3:0][1:0]  c4_completions;
    logic             c4_clock;

    always_ff @(posedge clock) begin
        if (reset)
            c4_valid <= 1'b0;
        else if (!hold_control[4])
            c4_valid <= c3_valid;
    end

    tfw_clock_gate u_control4_gate (
        .clock      (clock),
        .enable     (!hold_control[4] && c3_valid),
        .test_enable(scan_enable),
        .gated_clock(c4_clock)
    );

    always_ff @(posedge c4_clock) begin
        c4_marker <= c3_marker;
        c4_kind <= c3_kind;
        c4_counter <= c3_counter;
        c4_value <= c3_value;
        c4_position <= c3_position;
        c4_first_mask <= c3_first_mask;
        c4_rest_mask <= c3_rest_mask;
        c4_break <= c3_break;
        c4_new_entry <= c3_new_entry;
        c4_skip <= c3_skip;
        c4_completions <= c3_completions;
    end

    assign pack_next_valid = c4_valid;
    assign pack_next_completions = c4_completions;

    // CONTROL STAGE 5
    logic c5_clock;

    always_ff @(posedge clock) begin
        if (reset)
            pack_valid <= 1'b0;
        else if (!hold_control[5])
            pack_valid <= c4_valid;
    end

    tfw_clock_gate u_control5_gate (
        .clock      (clock),
        .enable     (!hold_control[5] && c4_valid),
        .test_enable(scan_enable),
        .gated_clock(c5_clock)
    );

    always_ff @(posedge c5_clock) begin
        pack_marker <= c4_marker;
        pack_marker_kind <= c4_kind;
        pack_marker_counter <= c4_counter;
        pack_marker_value <= c4_value;
        pack_first_mask <= c4_first_mask;
        pack_rest_mask <= c4_rest_mask;
        pack_break <= c4_break;
        pack_new_entry <= c4_new_entry;
        pack_skip <= c4_skip;
        pack_completions <= c4_completions;
    end

    // BANK READ REGISTERS
    // Macro data arrives late in the cycle, so it is registered with no logic in front.
    logic [7:0][63:0] bank_word;

    for (genvar q = 0; q < 8; q++) begin : gen_bank
        logic gated_clock;

        tfw_clock_gate u_gate (
            .clock      (clock),
            .enable     (!hold_bank[q] && c1_valid && c1_bank_load),
            .test_enable(scan_enable),
            .gated_clock(gated_clock)
        );

        logic [63:0] word;

        always_ff @(posedge gated_clock)
            word <= window_read_data[q];

        assign bank_word[q] = word;
    end

    // STREAM ORDER
    logic [15:0][31:0]      stream;
    logic [LANES-1:0][31:0] stream_lane;

    always_comb begin
        for (int m = 0; m < 8; m++) begin
            logic [2:0] q;
            q = 3'(m) + c2_rotation;
            stream[2*m] = bank_word[q][31:0];
            stream[2*m+1] = bank_word[q][63:32];
        end
        for (int i = 0; i < LANES; i++) begin
            stream_lane[i] = stream[i];
            if (PASSES == 2 && c2_pass && LANES + i < 16)
                stream_lane[i] = stream[(LANES + i) % 16];
        end
    end

    logic [LANES-1:0][31:0] lane_word;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_lane
        localparam int FIRST = 4 * g;
        localparam int LAST = (4 * g + 3 < LANES) ? 4 * g + 3 : LANES - 1;
        logic gated_clock;

        tfw_clock_gate u_gate (
            .clock      (clock),
            .enable     (!hold_lane[g] && c2_valid && !c2_marker),
            .test_enable(scan_enable),
            .gated_clock(gated_clock)
        );

        logic [LAST:FIRST][31:0] word;

        always_ff @(posedge gated_clock)
            word <= stream_lane[LAST:FIRST];

        assign lane_word[LAST:FIRST] = word;
    end

    // CROSSBAR
    logic [3:0][LANES-1:0][31:0] packed_word;

    for (genvar b = 0; b < 4; b++) begin : gen_pack
        logic [LANES-1:0][31:0] compacted;
        logic                   gated_clock;

        tfw_pack_compact #(
            .LANES (LANES),
            .STAGES(STAGES)
        ) u_compact (
            .lanes       (lane_word),
            .select      (c3_select[b]),
            .packed_lanes(compacted)
        );

        tfw_clock_gate u_gate (
            .clock      (clock),
            .enable     (!hold_pack[b] && c3_valid && !c3_marker),
            .test_enable(scan_enable),
            .gated_clock(gated_clock)
        );

        logic [LANES-1:0][31:0] word;

        always_ff @(posedge gated_clock)
            word <= compacted;

        assign packed_word[b] = word;
    end

    // PER-BUFFER ROTATE
    function automatic logic [15:0][31:0] rotate(
        input logic [LANES-1:0][31:0] words,
        input logic [3:0]             amount
    );
        logic [4:0][15:0][31:0] step;
        step[0] = '0;
        step[0][LANES-1:0] = words;
        for (int t = 0; t < 4; t++)
            for (int d = 0; d < 16; d++)
                step[t+1][d] = amount[t] ? step[t][(d + 16 - (1 << t)) % 16] : step[t][d];
        return step[4];
    endfunction

    for (genvar b = 0; b < 4; b++) begin : gen_place_rotate
        logic [15:0][31:0] rotated;
        logic [15:0][31:0] placed;
        logic              gated_clock;

        assign rotated = rotate(packed_word[b], c4_position[b]);

        tfw_clock_gate u_gate (
            .clock      (clock),
            .enable     (!hold_place[b] && c4_valid && !c4_marker),
            .test_enable(scan_enable),
            .gated_clock(gated_clock)
        );

        always_ff @(posedge gated_clock)
            placed <= rotated;

        assign pack_data[b] = placed;
    end

endmodule
