// Buffer, vertex and validity of each lane of one read step.
module tfw_pack_lanes #(
    parameter int LANES = 16
) (
    input  logic                  pass,
    input  logic [1:0]            vertex_count,
    input  logic [7:0]            word_valid,
    input  logic [7:0][1:0]       word_vertex,
    input  logic [7:0][4:0]       word_index,
    input  logic [3:1][6:0]       component_start,
    input  logic [6:0]            component_count,
    output logic [LANES-1:0]      lane_valid,
    output logic [LANES-1:0][1:0] lane_buffer,
    output logic [LANES-1:0][1:0] lane_vertex,
    output logic [LANES-1:0]      lane_starts    // the lane holds its buffer's first component
);

    localparam int PASSES = (LANES >= 16) ? 1 : 2;

    logic [3:0][6:0] buffer_start;

    assign buffer_start = {component_start, 7'd0};

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            lane_valid[i] = 1'b0;
            lane_buffer[i] = '0;
            lane_vertex[i] = '0;
            lane_starts[i] = 1'b0;
            for (int p = 0; p < PASSES; p++) begin
                logic [5:0] component;
                logic [2:0] word;
                logic [1:0] buffer;
`ifdef TFW_GRADE_1G5
                logic [3:0] opens;          // the component is the first of buffer k
`endif
                word = 3'((p * LANES + i) / 2);
                component = {word_index[word], 1'(p * LANES + i)};
                buffer = 2'({1'b0, component} >= component_start[1])
                         + 2'({1'b0, component} >= component_start[2])
                         + 2'({1'b0, component} >= component_start[3]);
`ifdef TFW_GRADE_1G5
                for (int k = 0; k < 4; k++)
                    opens[k] = {1'b0, component} == buffer_start[k];
`endif
                if (p * LANES + i < 16 && pass == p[0]) begin
                    lane_valid[i] = word_valid[word] && word_vertex[word] < vertex_count
                                    && {1'b0, component} < component_count;
                    lane_buffer[i] = buffer;
                    lane_vertex[i] = word_vertex[word];
`ifdef TFW_GRADE_1G5
                    lane_starts[i] = opens[buffer];
`else
                    lane_starts[i] = {1'b0, component} == buffer_start[buffer];
`endif
                end
            end
        end
    end

endmodule
