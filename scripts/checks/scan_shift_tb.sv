`timescale 1ns/1ps
module scan_shift_tb;

`include "scan_chains.svh"

    localparam real PERIOD = 5.0;          // 200 MHz shift clock
    localparam int MARK = 64;              // length of the walking-one and walking-zero blocks
    localparam int STEPS = 2 * DEPTH + 2 * MARK;

    logic gpu_clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

`include "scan_top.svh"

    always #(PERIOD / 2) gpu_clk = ~gpu_clk;

    // PATTERN
    // Alternating bits flush each chain, then a single one and a single zero
    // walk through it at a place that differs from chain to chain, so that
    // crossed or shorted chains show.
    function automatic logic stimulus(int chain, int step);
        if (step < DEPTH)
            return 1'((step + chain) % 2);
        step -= DEPTH;
        if (step < MARK)
            return step == 2 * chain + 1;
        step -= MARK;
        if (step < MARK)
            return step != 2 * chain + 1;
        return 1'((step + chain) % 2);
    endfunction

    // SHIFT AND COMPARE
    int compared [CHAINS];
    int mismatches [CHAINS];
    int failed = 0;

    initial begin
        for (int step = 0; step < STEPS; step++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stimulus(chain, step);
            @(posedge gpu_clk);
            @(negedge gpu_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int origin;
                logic expected;
                origin = step + 1 - LENGTH[chain];
                if (origin < 0)
                    continue;
                expected = stimulus(chain, origin) ^ INVERTING[chain];
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (mismatches[chain] < 4)
                        $display("chain %0d step %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
                    mismatches[chain]++;
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN CHAIN %0d length %0d %s compared %0d mismatches %0d", chain, LENGTH[chain],
                     INVERTING[chain] ? "inverted" : "true", compared[chain], mismatches[chain]);
            failed += mismatches[chain];
        end
        if (failed == 0)
            $display("SCAN SHIFT PASS");
        else
            $error("SCAN SHIFT FAIL: %0d bits wrong", failed);
        $finish;
    end

endmodule
