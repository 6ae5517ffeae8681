// Distance that each member lane of one buffer moves down when packed.
module tfw_pack_compact_shift #(
    parameter int LANES = 16
) (
    input  logic [LANES-1:0]      member,
    output logic [LANES-1:0][3:0] shift
);

    // Parallel prefix count of the lanes below that are not members.
    function automatic logic [LANES-1:0][3:0] gaps(input logic [LANES-1:0] members);
        logic [4:0][LANES-1:0][3:0] below;
        for (int i = 0; i < LANES; i++)
            below[0][i] = (i > 0) ? 4'(!members[i-1]) : 4'd0;
        for (int d = 0; d < 4; d++)
            for (int i = 0; i < LANES; i++)
                below[d+1][i] = (i > (1 << d)) ? below[d][i] + below[d][i - (1 << d)] : below[d][i];
        return below[4];
    endfunction

    assign shift = gaps(member);

endmodule
