module proof_clock (
    input  wire clock,
    input  wire reset_pin,     // the captured pin, as port_reset
    output reg  reset = 1'b1,
    output reg  started = 1'b0 // the first edge, a reset, has passed
);

    // CLOCK
    // Each solver step is half a cycle, so that the clock gates' latches and
    // gated registers are modelled as they are built.
    reg clock_before;
    reg first_step = 1'b1;

    always @($global_clock) begin
        clock_before <= clock;
        first_step <= 1'b0;
    end

    always @*
        if (!first_step)
            assume (clock != clock_before);

    // RESET
    // The unit's reset follows the captured pin by one edge, as in tfw.
    always @(posedge clock) begin
        reset <= reset_pin;
        started <= 1'b1;
    end

endmodule
