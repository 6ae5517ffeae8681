module config_step9_gate (
    input  logic        clock,
    input  logic        reset_pin,
    input  logic        config_write_valid,
    input  logic [7:0]  config_write_register,
    input  logic [47:0] config_write_value
);

    logic reset;
    logic started;

    proof_clock u_clock (.clock(clock), .reset_pin(reset_pin), .reset(reset), .started(started));

    // UNIT
    // Register writes are free, in any phase. Scan is held off, as in function.
    logic                  layout_ready;
    logic [63:0]           capture_mask;
    logic [5:0]            vertex_words;
    logic [1:0][5:0]       copy_position;
    logic [1:0][5:0]       copy_length;
    logic [3:0][39:2]      buffer_base;
    logic [3:0][31:2]      buffer_size;
    logic [3:0][11:2]      buffer_stride;
    logic [3:0]            buffer_used;
    logic [3:1][6:0]       component_start;
    logic [6:0]            component_count;
    logic                  bad_declaration;
    logic [11:0][7:0]      schedule_word_valid;
    logic [11:0][7:0][1:0] schedule_vertex;
    logic [11:0][7:0][4:0] schedule_word;
    logic [11:0][7:0][1:0] schedule_word_high;
    logic [11:0][2:0]      schedule_rotation;
    logic [2:0][3:0]       schedule_last_step;

    tfw_config u_config (
        .clock                (clock),
        .reset                (reset),
        .scan_enable          (1'b0),
        .config_write_valid   (config_write_valid),
        .config_write_register(config_write_register),
        .config_write_value   (config_write_value),
        .layout_ready         (layout_ready),
        .capture_mask         (capture_mask),
        .vertex_words         (vertex_words),
        .copy_position        (copy_position),
        .copy_length          (copy_length),
        .buffer_base          (buffer_base),
        .buffer_size          (buffer_size),
        .buffer_stride        (buffer_stride),
        .buffer_used          (buffer_used),
        .component_start      (component_start),
        .component_count      (component_count),
        .bad_declaration      (bad_declaration),
        .schedule_word_valid  (schedule_word_valid),
        .schedule_vertex      (schedule_vertex),
        .schedule_word        (schedule_word),
        .schedule_word_high   (schedule_word_high),
        .schedule_rotation    (schedule_rotation),
        .schedule_last_step   (schedule_last_step)
    );

    // MUTANT ROW
    // The mutant differs from the design only in the clock gate enable of
    // step 9, so its step 9 is built here beside the design's, from the same
    // pipeline, and every other output is the design's own.
    logic            mutant_clock;
    logic [7:0]      mutant_word_valid;
    logic [7:0][1:0] mutant_vertex;
    logic [7:0][4:0] mutant_word;
    logic [7:0][1:0] mutant_word_high;
    logic [2:0]      mutant_rotation;

    tfw_clock_gate u_mutant_gate (
        .clock      (clock),
        .enable     (!u_config.place_valid && u_config.place_step == 4'd9),
        .test_enable(1'b0),
        .gated_clock(mutant_clock)
    );

    always_ff @(posedge mutant_clock) begin
        mutant_word_valid <= u_config.place_live;
        mutant_rotation <= u_config.place_rotation;
        for (int m = 0; m < 8; m++) begin
            mutant_vertex[m] <= u_config.place_vertex[m];
            mutant_word[m] <= u_config.place_word[m];
            mutant_word_high[m] <= u_config.place_position[m][4:3];
        end
    end

    // READY HISTORY
    // layout_ready in each of the last three cycles, since reset.
    logic [2:0] ready_before;

    always_ff @(posedge clock) begin
        if (reset)
            ready_before <= '0;
        else
            ready_before <= {ready_before[1:0], layout_ready};
    end

    // PROPERTY
    // Step 9 of the mutant equals the design's whenever layout_ready is high
    // and was high in the three cycles before, which covers every cycle in
    // which a primitive can read it.
    logic settled;
    logic rows_equal;

`ifdef TWO_CYCLES_BEFORE
    assign settled = layout_ready && (&ready_before[1:0]);
`else
    assign settled = layout_ready && (&ready_before);
`endif

    assign rows_equal = mutant_word_valid == schedule_word_valid[9]
                        && mutant_vertex == schedule_vertex[9]
                        && mutant_word == schedule_word[9]
                        && mutant_word_high == schedule_word_high[9]
                        && mutant_rotation == schedule_rotation[9];

    always_comb begin
        if (started) begin
            assert (u_config.phase <= 5'd20);
            if (settled)
                assert (rows_equal);
        end
    end

endmodule
