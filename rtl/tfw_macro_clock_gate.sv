// Clock gate that drives one register-file clock pin.
module tfw_macro_clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    // The x8 cell meets the transition limit into the 25 fF pin, which an
    // ICGx1 misses by far, and the layout flow never resizes a clock gate.
    ICGx8DC_ASAP7_75t_R u_icg (
        .CLK (clock),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gated_clock)
    );

endmodule
