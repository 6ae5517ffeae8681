// Configuration registers, declaration check, window layout and read schedule.
module tfw_config (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  scan_enable,

    // REGISTER WRITES
    input  logic                  config_write_valid,
    input  logic [7:0]            config_write_register,
    input  logic [47:0]           config_write_value,
    output logic                  layout_ready,

    // INTAKE
    output logic [63:0]           capture_mask,
    output logic [5:0]            vertex_words,
    output logic [1:0][5:0]       copy_position,
    output logic [1:0][5:0]       copy_length,

    // PACK AND WRITE-OUT
    output logic [3:0][39:2]      buffer_base,
    output logic [3:0][31:2]      buffer_size,
    output logic [3:0][11:2]      buffer_stride,
    output logic [3:0]            buffer_used,
    output logic [3:1][6:0]       component_start,
    output logic [6:0]            component_count,
    output logic                  bad_declaration,
    output logic [11:0][7:0]      schedule_word_valid,
    output logic [11:0][7:0][1:0] schedule_vertex,
    output logic [11:0][7:0][4:0] schedule_word,
    output logic [11:0][7:0][1:0] schedule_word_high,
    output logic [11:0][2:0]      schedule_rotation,
    output logic [2:0][3:0]       schedule_last_step
);

    // REGISTERS
    logic [3:0][6:0] component_number;
    logic            base_clock;
    logic            size_clock;
    logic            declaration_clock;
    logic            base_write;
    logic            size_write;
    logic            declaration_write;

    assign base_write = config_write_valid && config_write_register[7:2] == 6'h00;
    assign size_write = config_write_valid && config_write_register[7:2] == 6'h01;
    assign declaration_write = config_write_valid
                               && (config_write_register[7:2] == 6'h02 || config_write_register == 8'h0c
                                   || config_write_register == 8'h0d || config_write_register == 8'h0e);

    tfw_clock_gate u_base_gate (
        .clock      (clock),
        .enable     (base_write || reset),
        .test_enable(scan_enable),
        .gated_clock(base_clock)
    );

    tfw_clock_gate u_size_gate (
        .clock      (clock),
        .enable     (size_write || reset),
        .test_enable(scan_enable),
        .gated_clock(size_clock)
    );

    tfw_clock_gate u_declaration_gate (
        .clock      (clock),
        .enable     (declaration_write || reset),
        .test_enable(scan_enable),
        .gated_clock(declaration_clock)
    );

    always_ff @(posedge base_clock) begin
        for (int b = 0; b < 4; b++)
            if (reset)
                buffer_base[b] <= '0;
            else if (config_write_register[1:0] == 2'(b))
                buffer_base[b] <= config_write_value[39:2];
    end

    always_ff @(posedge size_clock) begin
        for (int b = 0; b < 4; b++)
            if (reset)
                buffer_size[b] <= '0;
            else if (config_write_register[1:0] == 2'(b))
                buffer_size[b] <= config_write_value[31:2];
    end

    always_ff @(posedge declaration_clock) begin
        if (reset) begin
            buffer_stride <= '0;
            capture_mask <= '0;
            component_number <= '0;
        end else begin
            for (int b = 0; b < 4; b++)
                if (config_write_register == 8'h08 + 8'(b))
                    buffer_stride[b] <= config_write_value[11:2];
            if (config_write_register == 8'h0c)
                capture_mask[31:0] <= config_write_value[31:0];
            if (config_write_register == 8'h0d)
                capture_mask[63:32] <= config_write_value[31:0];
            if (config_write_register == 8'h0e)
                for (int b = 0; b < 4; b++)
                    component_number[b] <= config_write_value[7*b +: 7];
        end
    end

    // SEQUENCE
    // The layout is worked out over some twenty cycles after the last write
    // of the declaration, to keep this logic small.
    localparam logic [4:0] PHASE_IDLE  = 5'd0;
    localparam logic [4:0] PHASE_COUNT = 5'd1;
    localparam logic [4:0] PHASE_SUM   = 5'd2;
    localparam logic [4:0] PHASE_CHECK  = 5'd3;
    localparam logic [4:0] PHASE_BOUNDS = 5'd4;
    localparam logic [4:0] PHASE_SHARE  = 5'd5;
    localparam logic [4:0] PHASE_SHAPE  = 5'd6;
    localparam logic [4:0] PHASE_STEP   = 5'd7;   // steps 0 to 11 enter the pipeline
    localparam logic [4:0] PHASE_LAST   = 5'd20;  // the last step is written

    logic [4:0] phase;

    always_ff @(posedge clock) begin
        if (reset || declaration_write)
            phase <= PHASE_COUNT;
        else if (phase == PHASE_LAST)
            phase <= PHASE_IDLE;
        else if (phase != PHASE_IDLE)
            phase <= phase + 5'd1;
    end

    assign layout_ready = phase == PHASE_IDLE;

    // COUNTS
    logic [7:0][3:0] mask_part;
    logic [8:0]      count_total;
    logic [6:0]      captured;
    logic [5:0]      words;
    logic [3:0]      buffer_gap;
    logic            bad;

    logic [7:0][3:0] mask_byte_count;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            mask_byte_count[i] = '0;
            for (int c = 0; c < 8; c++)
                mask_byte_count[i] = mask_byte_count[i] + 4'(capture_mask[8*i+c]);
        end
    end

    always_ff @(posedge clock) begin
        if (phase == PHASE_COUNT) begin
            mask_part <= mask_byte_count;
            component_start[1] <= component_number[0];
            component_start[2] <= component_number[0] + component_number[1];
            component_start[3] <= component_number[0] + component_number[1] + component_number[2];
            count_total <= 9'(component_number[0]) + 9'(component_number[1])
                           + 9'(component_number[2]) + 9'(component_number[3]);
            for (int b = 0; b < 4; b++)
                buffer_used[b] <= component_number[b] != 7'd0;
        end
        if (phase == PHASE_SUM) begin
            captured <= 7'(mask_part[0]) + 7'(mask_part[1]) + 7'(mask_part[2]) + 7'(mask_part[3])
                        + 7'(mask_part[4]) + 7'(mask_part[5]) + 7'(mask_part[6]) + 7'(mask_part[7]);
            bad <= 1'b0;
            for (int b = 0; b < 4; b++) begin
                buffer_gap[b] <= buffer_used[b] && 10'(component_number[b]) < buffer_stride[b];
                if (buffer_used[b] && 10'(component_number[b]) > buffer_stride[b])
                    bad <= 1'b1;
            end
        end
        if (phase == PHASE_CHECK) begin
            words <= 6'((captured + 7'd1) >> 1);
            bad_declaration <= bad || captured == 7'd0 || count_total != 9'(captured);
        end
    end

    assign component_count = captured;

    // SHARED READ CYCLES
    // A vertex that starts inside a read cycle shares it with the tail of the
    // vertex before. It does so only when no buffer with a gap has components
    // on both sides of that boundary, because the pack places each buffer's
    // components of a step as one run of addresses. The boundary of vertex 1,
    // and of vertex 2 after an aligned vertex 1, lies at W mod 8; that of
    // vertex 2 after a shared vertex 1 at 2W mod 8. For each, tail_* is the
    // first component of the earlier vertex in the shared cycle and head_*
    // the end of the later vertex's components in it.
    logic [3:0]      head_one;
    logic [6:0]      tail_one;
    logic [3:0]      head_two;
    logic [6:0]      tail_two;
    logic            share_one;
    logic            share_two;

    assign tail_one = {words[5:3], 4'd0};

    always_ff @(posedge clock) begin
        if (phase == PHASE_BOUNDS) begin
            logic [2:0] free_one;
            logic [2:0] free_two;
            logic [5:0] back;
            free_one = 3'(~words[2:0] + 3'd1);
            free_two = 3'(~{words[1:0], 1'b0} + 3'd1);
            back = words - {3'd0, words[1:0], 1'b0};
            head_one <= (words >= 6'd8 || free_one <= words[2:0]) ? {free_one, 1'b0} : {words[2:0], 1'b0};
            head_two <= (words >= 6'd8 || free_two <= words[2:0]) ? {free_two, 1'b0} : {words[2:0], 1'b0};
            tail_two <= back[5] ? 7'd0 : {back, 1'b0};
        end
    end

    always_ff @(posedge clock) begin
        if (phase == PHASE_SHARE) begin
            logic [3:0][6:0] buffer_end;
            logic [3:0][6:0] buffer_first;
            logic            meet_one;
            logic            meet_two;
            buffer_first = {component_start, 7'd0};
            buffer_end = {captured, component_start};
            meet_one = 1'b0;
            meet_two = 1'b0;
            for (int b = 0; b < 4; b++) begin
                if (buffer_gap[b] && buffer_first[b] < 7'(head_one) && buffer_end[b] > tail_one)
                    meet_one = 1'b1;
                if (buffer_gap[b] && buffer_first[b] < 7'(head_two) && buffer_end[b] > tail_two)
                    meet_two = 1'b1;
            end
            share_one <= words[2:0] != 3'd0 && !meet_one;
            share_two <= words[2:0] != 3'd0 && !meet_one && words[1:0] != 2'd0 && words <= 6'd28 && !meet_two;
        end
    end

    // WINDOW LAYOUT
    // Vertex k starts at stream word start[k] and reads its first head[k]
    // words from a copy at copy_base[k], the rest from its canonical words.
    // A vertex that does not share a read cycle starts the next one and reads
    // only canonical words.
    logic [2:1][6:0] start;
    logic [2:1][5:0] head;
    logic [2:1][4:0] copy_base;

    always_ff @(posedge clock) begin
        if (phase == PHASE_SHAPE) begin
            logic [2:0] free_one;
            logic [2:0] free_two;
            logic [6:0] span_one;
            logic [6:0] span_two;
            free_one = 3'(~words[2:0] + 3'd1);
            free_two = 3'(~{words[1:0], 1'b0} + 3'd1);
            span_one = {1'b0, (words + 6'd7) & 6'b111000};
            span_two = ({words, 1'b0} + 7'd7) & 7'b1111000;
            start[1] <= share_one ? 7'(words) : span_one;
            start[2] <= share_two ? 7'({words, 1'b0}) : share_one ? span_two : {span_one[5:0], 1'b0};
            if (words >= 6'd29)
                start[2] <= 7'd64;
            head <= '0;
            copy_base <= '0;
            copy_position <= '0;
            copy_length <= '0;
            if (words <= 6'd7) begin
                copy_base[1] <= words[4:0];
                copy_base[2] <= {words[3:0], 1'b0};
                if (share_one) begin
                    head[1] <= words;
                    copy_position[0] <= words;
                    copy_length[0] <= words;
                end
                if (share_two) begin
                    head[2] <= words;
                    copy_position[1] <= {words[4:0], 1'b0};
                    copy_length[1] <= words;
                end
            end else begin
                copy_base[1] <= words[4:0];
                copy_base[2] <= words[4:0];
                copy_position[0] <= words;
                if (share_one)
                    head[1] <= 6'(free_one);
                if (share_two)
                    head[2] <= 6'(free_two);
                if (share_one)
                    copy_length[0] <= 6'(free_one);
                if (share_two && free_two > free_one)
                    copy_length[0] <= 6'(free_two);
            end
        end
    end

    assign vertex_words = words;

    always_ff @(posedge clock) begin
        if (phase == PHASE_STEP) begin
            schedule_last_step[0] <= 4'((7'(words) - 7'd1) >> 3);
            schedule_last_step[1] <= 4'((start[1] + 7'(words) - 7'd1) >> 3);
            schedule_last_step[2] <= 4'((start[2] + 7'(words) - 7'd1) >> 3);
        end
    end

    // STEP PIPELINE
    // Stage one finds each stream position's vertex and word, stage two the
    // slot position it is read from, and stage three the step's rotation.
    logic            locate_valid;
    logic [3:0]      locate_step;
    logic [7:0][1:0] locate_vertex;
    logic [7:0][6:0] locate_word;
    logic            place_valid;
    logic [3:0]      place_step;
    logic [7:0]      place_live;
    logic [7:0][1:0] place_vertex;
    logic [7:0][4:0] place_word;
    logic [7:0][4:0] place_position;

    always_ff @(posedge clock) begin
        locate_valid <= phase >= PHASE_STEP && phase < PHASE_STEP + 5'd12;
        locate_step <= 4'(phase - PHASE_STEP);
        for (int m = 0; m < 8; m++) begin
            logic [6:0] stream;
            stream = {4'(phase - PHASE_STEP), 3'(m)};
            if (stream >= start[2]) begin
                locate_vertex[m] <= 2'd2;
                locate_word[m] <= stream - start[2];
            end else if (stream >= start[1]) begin
                locate_vertex[m] <= 2'd1;
                locate_word[m] <= stream - start[1];
            end else begin
                locate_vertex[m] <= 2'd0;
                locate_word[m] <= stream;
            end
        end
    end

    always_ff @(posedge clock) begin
        place_valid <= locate_valid;
        place_step <= locate_step;
        place_vertex <= locate_vertex;
        for (int m = 0; m < 8; m++) begin
            logic [5:0] limit;
            logic [4:0] base;
            limit = '0;
            base = '0;
            if (locate_vertex[m] == 2'd1) begin
                limit = head[1];
                base = copy_base[1];
            end
            if (locate_vertex[m] == 2'd2) begin
                limit = head[2];
                base = copy_base[2];
            end
            place_live[m] <= locate_word[m] < 7'(words);
            place_word[m] <= 5'(locate_word[m]);
            if (locate_word[m] < 7'(limit))
                place_position[m] <= 5'(locate_word[m]) + base;
            else
                place_position[m] <= 5'(locate_word[m]);
        end
    end

    // STEP TABLE
    logic [2:0] place_rotation;

    always_comb begin
        place_rotation = '0;
        for (int m = 7; m >= 0; m--)
            if (place_live[m])
                place_rotation = place_position[m][2:0] - 3'(m);
    end

    for (genvar t = 0; t < 12; t++) begin : gen_step
        logic gated_clock;

        tfw_clock_gate u_gate (
            .clock      (clock),
            .enable     (place_valid && place_step == 4'(t)),
            .test_enable(scan_enable),
            .gated_clock(gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            schedule_word_valid[t] <= place_live;
            schedule_rotation[t] <= place_rotation;
            for (int m = 0; m < 8; m++) begin
                schedule_vertex[t][m] <= place_vertex[m];
                schedule_word[t][m] <= place_word[m];
                schedule_word_high[t][m] <= place_position[m][4:3];
            end
        end
    end

endmodule
