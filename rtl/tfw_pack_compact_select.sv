// Stage selects of the network that packs one buffer's lanes to the bottom.
module tfw_pack_compact_select #(
    parameter int LANES = 16,
    parameter int STAGES = 4
) (
    input  logic [LANES-1:0]             member,
    input  logic [LANES-1:0][3:0]        shift,
    output logic [STAGES-1:0][LANES-1:0] select   // lane q of stage s takes lane q + 2^s
);

    // A lane moves down by 2^s when bit s of its shift is set. Lower bits go
    // first, so that two members never meet on one lane.
    function automatic logic [STAGES-1:0][LANES-1:0] selects(
        input logic [LANES-1:0]      members,
        input logic [LANES-1:0][3:0] shifts
    );
        logic [STAGES:0][LANES-1:0]      live;
        logic [STAGES:0][LANES-1:0][3:0] moves;
        logic [STAGES-1:0][LANES-1:0]    result;
        live[0] = members;
        moves[0] = shifts;
        for (int s = 0; s < STAGES; s++) begin
            for (int q = 0; q < LANES; q++) begin
                if (q + (1 << s) < LANES)
                    result[s][q] = live[s][q + (1 << s)] && moves[s][q + (1 << s)][s];
                else
                    result[s][q] = 1'b0;
                if (result[s][q]) begin
                    live[s+1][q] = 1'b1;
                    moves[s+1][q] = moves[s][q + (1 << s)];
                end else begin
                    live[s+1][q] = live[s][q] && !moves[s][q][s];
                    moves[s+1][q] = moves[s][q];
                end
            end
        end
        return result;
    endfunction

    assign select = selects(member, shift);

endmodule
