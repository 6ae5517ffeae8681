// Fit check, capture counters and marker values of the pack.
module tfw_pack_fit (
    input  logic             clock,
    input  logic             reset,
    input  logic             scan_enable,

    // DECLARATION
    input  logic [3:0][39:2] buffer_base,
    input  logic [3:0][31:2] buffer_size,
    input  logic [3:0][11:2] buffer_stride,
    input  logic [3:0]       buffer_used,
    input  logic             bad_declaration,

    // TOKEN AT THE CHECK
    input  logic [1:0]       vertex_count,
    input  logic [7:0]       query_counter,
    input  logic [7:0]       query_status,
    input  logic             capture_begin,      // begin accepted
    input  logic             primitive_skipped,  // skipped primitive accepted
    input  logic             primitive_checked,  // other primitive accepted
    output logic             lost,
    output logic [3:0][12:2] buffer_address,     // base + offset, low dword bits
    output logic [47:0]      query_value,
    output logic [47:0]      end_value
);

    import tfw_pkg::*;

    // STRIDE MULTIPLES
    // Registered so that the fit compare starts from flops.
    logic [3:0][2:0][13:2] vertex_span;

    always_ff @(posedge clock) begin
        for (int b = 0; b < 4; b++) begin
            vertex_span[b][0] <= {2'b00, buffer_stride[b]};
            vertex_span[b][1] <= {1'b0, buffer_stride[b], 1'b0};
            vertex_span[b][2] <= {2'b00, buffer_stride[b]} + {1'b0, buffer_stride[b], 1'b0};
        end
    end

    // FIT COMPARE
    // The byte positions are split at bit 14, above the largest span, so that
    // only a 12-bit sum lies in the loop from one primitive to the next. The
    // upper parts step by one from a copy that is kept one ahead.
    logic [3:0][13:2] remaining_low;
    logic [3:0][31:14] remaining_high;
    logic [3:0][31:14] remaining_high_less;
    logic [3:0][13:2] offset_low;
    logic [3:0][31:14] offset_high;
    logic [3:0][31:14] offset_high_more;
    logic             overflow;
    logic             declaration_bad;
    logic [3:0]       fits;
    logic [3:0][13:2] span;
    logic             written;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [2:0] room;
            for (int v = 0; v < 3; v++)
                room[v] = remaining_low[b] >= vertex_span[b][v];
            span[b] = vertex_span[b][0];
            if (vertex_count == 2'd2)
                span[b] = vertex_span[b][1];
            if (vertex_count == 2'd3)
                span[b] = vertex_span[b][2];
            if (!buffer_used[b])
                span[b] = '0;
            fits[b] = !buffer_used[b] || remaining_high[b] != 18'd0;
            if (vertex_count == 2'd2)
                fits[b] = fits[b] || room[1];
            else if (vertex_count == 2'd3)
                fits[b] = fits[b] || room[2];
            else
                fits[b] = fits[b] || room[0];
        end
    end

    assign lost = overflow || declaration_bad || !(&fits);
    assign written = primitive_checked && !lost;

    // BUFFER POSITIONS
    logic position_clock;

    tfw_clock_gate u_position_gate (
        .clock      (clock),
        .enable     (written || capture_begin || reset),
        .test_enable(scan_enable),
        .gated_clock(position_clock)
    );

    always_ff @(posedge position_clock) begin
        for (int b = 0; b < 4; b++) begin
            logic [12:0] sum;
            logic [12:0] difference;
            sum = {1'b0, offset_low[b]} + {1'b0, span[b]};
            difference = {1'b0, remaining_low[b]} - {1'b0, span[b]};
            if (reset || capture_begin) begin
                offset_low[b] <= '0;
                offset_high[b] <= '0;
                offset_high_more[b] <= 18'd1;
            end else begin
                offset_low[b] <= sum[11:0];
                if (sum[12]) begin
                    offset_high[b] <= offset_high_more[b];
                    offset_high_more[b] <= offset_high_more[b] + 18'd1;
                end
            end
            if (capture_begin) begin
                remaining_low[b] <= buffer_size[b][13:2];
                remaining_high[b] <= buffer_size[b][31:14];
                remaining_high_less[b] <= buffer_size[b][31:14] - 18'd1;
                buffer_address[b] <= buffer_base[b][12:2];
            end else begin
                remaining_low[b] <= difference[11:0];
                if (difference[12]) begin
                    remaining_high[b] <= remaining_high_less[b];
                    remaining_high_less[b] <= remaining_high_less[b] - 18'd1;
                end
                buffer_address[b] <= buffer_address[b] + span[b][12:2];
            end
        end
    end

    // COUNTERS
    logic [31:0] generated;
    logic [31:0] written_count;
    logic [31:0] skipped;
    logic        generated_clock;
    logic        written_clock;
    logic        skipped_clock;

    tfw_clock_gate u_generated_gate (
        .clock      (clock),
        .enable     (primitive_checked || capture_begin || reset),
        .test_enable(scan_enable),
        .gated_clock(generated_clock)
    );

    tfw_clock_gate u_written_gate (
        .clock      (clock),
        .enable     (written || capture_begin || reset),
        .test_enable(scan_enable),
        .gated_clock(written_clock)
    );

    tfw_clock_gate u_skipped_gate (
        .clock      (clock),
        .enable     (primitive_skipped || capture_begin || reset),
        .test_enable(scan_enable),
        .gated_clock(skipped_clock)
    );

    always_ff @(posedge generated_clock) begin
        if (reset || capture_begin)
            generated <= '0;
        else
            generated <= generated + 32'd1;
    end

    always_ff @(posedge written_clock) begin
        if (reset || capture_begin)
            written_count <= '0;
        else
            written_count <= written_count + 32'd1;
    end

    always_ff @(posedge skipped_clock) begin
        if (reset || capture_begin)
            skipped <= '0;
        else
            skipped <= skipped + 32'd1;
    end

    // STATUS
    always_ff @(posedge clock) begin
        if (reset) begin
            overflow <= 1'b0;
            declaration_bad <= 1'b0;
        end else if (capture_begin) begin
            overflow <= 1'b0;
            declaration_bad <= bad_declaration;
        end else if (primitive_checked && !declaration_bad && !(&fits)) begin
            overflow <= 1'b1;
        end
    end

    // MARKER VALUES
    logic [7:0] status;

    always_comb begin
        status = query_status;
        status[STATUS_OVERFLOW] = query_status[STATUS_OVERFLOW] || overflow;
        status[STATUS_BAD_DECLARATION] = query_status[STATUS_BAD_DECLARATION] || declaration_bad;
    end

    always_comb begin
        query_value = '0;
        case (query_counter)
            8'h00: query_value[31:0] = generated;
            8'h01: query_value[31:0] = written_count;
            8'h02: query_value[31:0] = skipped;
            8'h04: query_value[31:0] = {offset_high[0], offset_low[0], 2'b00};
            8'h05: query_value[31:0] = {offset_high[1], offset_low[1], 2'b00};
            8'h06: query_value[31:0] = {offset_high[2], offset_low[2], 2'b00};
            8'h07: query_value[31:0] = {offset_high[3], offset_low[3], 2'b00};
            8'h08: query_value[7:0] = status;
            default: query_value = '0;
        endcase
    end

    assign end_value = {status, 8'h00, written_count};

endmodule
