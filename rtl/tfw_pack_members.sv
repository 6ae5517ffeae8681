// Members of each buffer among the lanes of one step, their count and the first one.
module tfw_pack_members #(
    parameter int LANES = 16
) (
    input  logic [LANES-1:0]      lane_valid,
    input  logic [LANES-1:0][1:0] lane_buffer,
    input  logic [LANES-1:0][1:0] lane_vertex,
    input  logic [LANES-1:0]      lane_starts,
    output logic [3:0][LANES-1:0] member,
    output logic [3:0][4:0]       member_count,
    output logic [3:0][1:0]       first_vertex,
    output logic [3:0]            first_starts   // the first member opens its vertex's run
);

    logic [3:0][15:0] padded;
    logic [3:0][15:0] earlier;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            padded[b] = '0;
            for (int i = 0; i < LANES; i++)
                member[b][i] = lane_valid[i] && lane_buffer[i] == 2'(b);
            padded[b][LANES-1:0] = member[b];
            earlier[b][0] = 1'b0;
            for (int i = 1; i < 16; i++)
                earlier[b][i] = |(padded[b] & 16'((1 << i) - 1));
        end
    end

    // Balanced adder tree, so that the count is ready with the other fields.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [7:0][1:0] pairs;
            logic [3:0][2:0] quads;
            logic [1:0][3:0] octets;
            for (int i = 0; i < 8; i++)
                pairs[i] = 2'(padded[b][2*i]) + 2'(padded[b][2*i+1]);
            for (int i = 0; i < 4; i++)
                quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
            for (int i = 0; i < 2; i++)
                octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
            member_count[b] = 5'(octets[0]) + 5'(octets[1]);
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            first_vertex[b] = '0;
            first_starts[b] = 1'b0;
            for (int i = 0; i < LANES; i++) begin
                if (member[b][i] && !earlier[b][i]) begin
                    first_vertex[b] = first_vertex[b] | lane_vertex[i];
                    first_starts[b] = first_starts[b] | lane_starts[i];
                end
            end
        end
    end

endmodule
