// Network that packs one buffer's lanes to the bottom, in stream order.
module tfw_pack_compact #(
    parameter int LANES = 16,
    parameter int STAGES = 4
) (
    input  logic [LANES-1:0][31:0]       lanes,
    input  logic [STAGES-1:0][LANES-1:0] select,
    output logic [LANES-1:0][31:0]       packed_lanes
);

    function automatic logic [LANES-1:0][31:0] compact(
        input logic [LANES-1:0][31:0]       words,
        input logic [STAGES-1:0][LANES-1:0] moves
    );
        logic [STAGES:0][LANES-1:0][31:0] stage;
        stage[0] = words;
        for (int s = 0; s < STAGES; s++)
            for (int q = 0; q < LANES; q++)
                if (q + (1 << s) < LANES && moves[s][q])
                    stage[s+1][q] = stage[s][q + (1 << s)];
                else
                    stage[s+1][q] = stage[s][q];
        return stage[STAGES];
    endfunction

    assign packed_lanes = compact(lanes, select);

endmodule
