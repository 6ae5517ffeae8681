// Replay suppression: reads and sets one bit per primitive ID as the tokens pass.
module tfw_replay
    import tfw_pkg::*;
(
    input  logic            clock,
    input  logic            reset,
    input  logic            scan_enable,

    input  logic            assembly_token_valid,
    output logic            assembly_token_ready,
    input  logic [2:0]      assembly_token_kind,
    input  logic [1:0]      assembly_token_vertex_count,
    input  logic [2:0][4:0] assembly_token_slot,
    input  logic [13:0]     assembly_token_primitive_id,
    input  logic [7:0]      assembly_token_counter,
    input  logic [7:0]      assembly_token_status,
    input  logic            assembly_token_replay,
    output logic            replay_clearing,

    output logic            token_valid,
    input  logic            token_ready,
    output logic [2:0]      token_kind,
    output logic [1:0]      token_vertex_count,
    output logic [2:0][4:0] token_slot,
    output logic [13:0]     token_primitive_id,
    output logic            token_skip,
    output logic [7:0]      token_counter,
    output logic [7:0]      token_status
);

    // LOOKUP QUEUE
    // Four entries, and the oldest is looked up. The ready to assembly counts
    // only the entries held, so that the pack's same-cycle ready never reaches
    // assembly. The depth lets assembly finish a topology word while the pack
    // still works on earlier primitives, because the intake writes the beats
    // that follow a word only once that word is assembled.
    localparam int QUEUE_DEPTH = 4;

    logic [QUEUE_DEPTH-1:0]           queue_valid;
    logic [1:0]                       queue_read;
    logic [1:0]                       queue_write;
    logic [QUEUE_DEPTH-1:0]           queue_clock;
    logic [QUEUE_DEPTH-1:0][2:0]      queue_kind;
    logic [QUEUE_DEPTH-1:0][1:0]      queue_vertex_count;
    logic [QUEUE_DEPTH-1:0][2:0][4:0] queue_slot;
    logic [QUEUE_DEPTH-1:0][13:0]     queue_primitive_id;
    logic [QUEUE_DEPTH-1:0][7:0]      queue_counter;
    logic [QUEUE_DEPTH-1:0][7:0]      queue_status;
    logic [QUEUE_DEPTH-1:0]           queue_replay;
    logic                             lookup_load;
    logic                             lookup_valid;
    logic [2:0]                       lookup_kind;
    logic [1:0]                       lookup_vertex_count;
    logic [2:0][4:0]                  lookup_slot;
    logic [13:0]                      lookup_primitive_id;
    logic [7:0]                       lookup_counter;
    logic [7:0]                       lookup_status;
    logic                             lookup_replay;
    logic                             lookup_leave;

    assign assembly_token_ready = !queue_valid[queue_write];
    assign lookup_load = assembly_token_valid && assembly_token_ready;

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_queue
        logic [2:0]      entry_kind;
        logic [1:0]      entry_vertex_count;
        logic [2:0][4:0] entry_slot;
        logic [13:0]     entry_primitive_id;
        logic [7:0]      entry_counter;
        logic [7:0]      entry_status;
        logic            entry_replay;

        tfw_clock_gate u_queue_gate (
            .clock      (clock),
            .enable     (lookup_load && (queue_write == 2'(e))),
            .test_enable(scan_enable),
            .gated_clock(queue_clock[e])
        );

        always_ff @(posedge queue_clock[e]) begin
            entry_kind <= assembly_token_kind;
            entry_vertex_count <= assembly_token_vertex_count;
            entry_slot <= assembly_token_slot;
            entry_primitive_id <= assembly_token_primitive_id;
            entry_counter <= assembly_token_counter;
            entry_status <= assembly_token_status;
            entry_replay <= assembly_token_replay;
        end

        assign queue_kind[e] = entry_kind;
        assign queue_vertex_count[e] = entry_vertex_count;
        assign queue_slot[e] = entry_slot;
        assign queue_primitive_id[e] = entry_primitive_id;
        assign queue_counter[e] = entry_counter;
        assign queue_status[e] = entry_status;
        assign queue_replay[e] = entry_replay;
    end

    assign lookup_valid = queue_valid[queue_read];
    assign lookup_kind = queue_kind[queue_read];
    assign lookup_vertex_count = queue_vertex_count[queue_read];
    assign lookup_slot = queue_slot[queue_read];
    assign lookup_primitive_id = queue_primitive_id[queue_read];
    assign lookup_counter = queue_counter[queue_read];
    assign lookup_status = queue_status[queue_read];
    assign lookup_replay = queue_replay[queue_read];

    // WORD CACHE
    // The cache holds the replay word of the current primitive IDs and the
    // prefetch register the word after it. IDs only step by one, so a word
    // leaves the cache for good when the IDs move on, and it is written back
    // then.
    logic        cache_valid;
    logic [7:0]  cache_word;
    logic [63:0] cache;
    logic [63:0] prefetch;
    logic        prefetch_valid;
    logic        prefetch_request;
    logic        prefetch_load;
    logic        clearing;
    logic [6:0]  clear_address;

    logic        is_primitive;
    logic        is_batch;
    logic        cache_hit;
    logic        output_free;
    logic        advance;
    logic        batch_take;
    logic        batch_new;
    logic        batch_replay;
    logic        lookup;
    logic        move;
    logic        write_back;
    logic        skip;
    logic [63:0] bit_set;
    logic        wipe;

    always_comb begin
        is_primitive = lookup_kind == TOKEN_PRIMITIVE;
        is_batch = lookup_kind == TOKEN_BATCH;
        cache_hit = cache_valid && (lookup_primitive_id[13:6] == cache_word);
        output_free = !token_valid || token_ready;
        advance = lookup_valid && !clearing && !is_batch && output_free
            && (!is_primitive || cache_hit || prefetch_valid);
        batch_take = lookup_valid && !clearing && is_batch;
        batch_new = batch_take && !lookup_replay;
        batch_replay = batch_take && lookup_replay;
        lookup_leave = advance || batch_take;
        lookup = advance && is_primitive;
        move = lookup && !cache_hit;
        write_back = cache_valid && (move || batch_replay);
        skip = cache_hit ? cache[lookup_primitive_id[5:0]] : prefetch[lookup_primitive_id[5:0]];
        bit_set = 64'd1 << lookup_primitive_id[5:0];
    end

    // A new batch wipes the cache on the edge after it is taken, to keep its
    // decode off the 128 cleared bits. No lookup runs in that cycle, because
    // the clear has started.
    logic wipe_pending;

    always_ff @(posedge clock) begin
        wipe_pending <= !reset && batch_new;
    end

    assign wipe = reset || wipe_pending;

    logic [63:0] read_data [2];
    logic        cache_clock;
    logic        prefetch_clock;

    tfw_clock_gate u_cache_gate (
        .clock      (clock),
        .enable     (wipe || lookup),
        .test_enable(scan_enable),
        .gated_clock(cache_clock)
    );

    always_ff @(posedge cache_clock) begin
        if (wipe) begin
            cache <= '0;
        end else begin
            cache <= (cache_hit ? cache : prefetch) | bit_set;
        end
    end

    // Replay data is registered straight from the macro, through the select
    // of the macro that holds the next word.
    tfw_clock_gate u_prefetch_gate (
        .clock      (clock),
        .enable     (wipe || prefetch_load),
        .test_enable(scan_enable),
        .gated_clock(prefetch_clock)
    );

    always_ff @(posedge prefetch_clock) begin
        if (wipe) begin
            prefetch <= '0;
        end else begin
            prefetch <= read_data[!cache_word[0]];
        end
    end

    always_ff @(posedge clock) begin
        if (wipe) begin
            cache_valid <= 1'b1;
            cache_word <= '0;
            prefetch_valid <= 1'b1;
            prefetch_request <= 1'b0;
            prefetch_load <= 1'b0;
        end else if (batch_replay) begin
            cache_valid <= 1'b0;
            cache_word <= 8'hFF;
            prefetch_valid <= 1'b0;
            prefetch_request <= 1'b1;
            prefetch_load <= 1'b0;
        end else begin
            if (move) begin
                cache_valid <= 1'b1;
                cache_word <= lookup_primitive_id[13:6];
            end
            prefetch_valid <= (prefetch_valid && !move) || prefetch_load;
            prefetch_request <= move;
            prefetch_load <= prefetch_request;
        end
    end

    // BATCH CLEAR
    always_ff @(posedge clock) begin
        if (reset || batch_new) begin
            clearing <= 1'b1;
            clear_address <= '0;
        end else if (clearing) begin
            clear_address <= clear_address + 7'd1;
            if (clear_address == 7'd127) begin
                clearing <= 1'b0;
            end
        end
    end

    assign replay_clearing = clearing;

    // REPLAY MEMORIES
    logic [7:0] next_word;
    logic [6:0] write_address;

    assign next_word = cache_word + 8'd1;
    assign write_address = clearing ? clear_address : cache_word[7:1];

`ifdef TFW_GRADE_1G5
    // WRITE CLOCK ENABLES
    // A write-back waits on the pack's ready in its own cycle, too late for a
    // clock gate enable. Each memory's write gate is opened instead by a
    // register loaded on the edge before, for every lookup that could write
    // back: a primitive of another word than the cache will hold, or a replay
    // batch, with the cache valid. The ready only selects between the lookup
    // that stays and the one behind it, so it arrives last in the path.
    function automatic logic ends_word(input logic [2:0] kind, input logic replay,
                                       input logic [7:0] word, input logic [7:0] held_word);
        return (kind == TOKEN_BATCH && replay) || (kind == TOKEN_PRIMITIVE && word != held_word);
    endfunction

    logic        first_valid;       // the lookup after the edge if none leaves now
    logic [2:0]  first_kind;
    logic [7:0]  first_word;
    logic        first_replay;
    logic [1:0]  second_read;       // the lookup after the edge if one leaves now
    logic        second_load;
    logic        second_valid;
    logic [2:0]  second_kind;
    logic [7:0]  second_word;
    logic        second_replay;
    logic        cache_after;       // the cache once the lookup leaves
    logic [7:0]  word_after;
    logic        next_clearing;
    logic [1:0]  write_if_stay;
    logic [1:0]  write_if_leave;
    logic [1:0]  write_open;

    always_comb begin
        // An empty queue takes the arriving token into the lookup place.
        first_valid = lookup_valid || lookup_load;
        first_kind = lookup_valid ? lookup_kind : assembly_token_kind;
        first_word = lookup_valid ? lookup_primitive_id[13:6] : assembly_token_primitive_id[13:6];
        first_replay = lookup_valid ? lookup_replay : assembly_token_replay;

        second_read = queue_read + 2'd1;
        second_load = lookup_load && queue_write == second_read;
        second_valid = queue_valid[second_read] || second_load;
        second_kind = second_load ? assembly_token_kind : queue_kind[second_read];
        second_word = second_load ? assembly_token_primitive_id[13:6] : queue_primitive_id[second_read][13:6];
        second_replay = second_load ? assembly_token_replay : queue_replay[second_read];

        // A primitive that leaves holds its own word in the cache, hit or
        // miss. A replay batch empties the cache and a new batch clears.
        cache_after = is_primitive || (!is_batch && cache_valid);
        word_after = is_primitive ? lookup_primitive_id[13:6] : cache_word;

        next_clearing = reset || batch_new || (clearing && clear_address != 7'd127);

        for (int m = 0; m < 2; m++) begin
            write_if_stay[m] = first_valid && cache_valid && cache_word[0] == 1'(m)
                && ends_word(first_kind, first_replay, first_word, cache_word);
            write_if_leave[m] = second_valid && cache_after && word_after[0] == 1'(m)
                && ends_word(second_kind, second_replay, second_word, word_after);
        end
    end

    always_ff @(posedge clock) begin
        for (int m = 0; m < 2; m++)
            write_open[m] <= next_clearing || (lookup_leave ? write_if_leave[m] : write_if_stay[m]);
    end
`endif

    for (genvar m = 0; m < 2; m++) begin : gen_replay_ram
        tfw_sram_128x64 u_replay_ram (
            .clock             (clock),
`ifdef TFW_GRADE_1G5
            .reset             (reset),
            .scan_enable       (scan_enable),
            .read_clock_enable (prefetch_request),
            .write_clock_enable(write_open[m]),
`endif
            .read_enable       (prefetch_request && (next_word[0] == 1'(m))),
            .read_address      (next_word[7:1]),
            .read_data         (read_data[m]),
            .write_enable      (clearing || (write_back && (cache_word[0] == 1'(m)))),
            .write_address     (write_address),
            .write_data        (clearing ? 64'd0 : cache),
            .write_mask        ('1)
        );
    end

    // DECISION REGISTER
    logic token_clock;

    tfw_clock_gate u_token_gate (
        .clock      (clock),
        .enable     (advance),
        .test_enable(scan_enable),
        .gated_clock(token_clock)
    );

    always_ff @(posedge token_clock) begin
        token_kind <= lookup_kind;
        token_vertex_count <= lookup_vertex_count;
        token_slot <= lookup_slot;
        token_primitive_id <= lookup_primitive_id;
        token_skip <= skip;
        token_counter <= lookup_counter;
        token_status <= lookup_status;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            queue_valid <= '0;
            queue_read <= '0;
            queue_write <= '0;
            token_valid <= 1'b0;
        end else begin
            for (int e = 0; e < QUEUE_DEPTH; e++) begin
                if (lookup_load && (queue_write == 2'(e))) begin
                    queue_valid[e] <= 1'b1;
                end else if (lookup_leave && (queue_read == 2'(e))) begin
                    queue_valid[e] <= 1'b0;
                end
            end
            if (lookup_load) begin
                queue_write <= queue_write + 2'd1;
            end
            if (lookup_leave) begin
                queue_read <= queue_read + 2'd1;
            end
            token_valid <= advance || (token_valid && !token_ready);
        end
    end

endmodule
