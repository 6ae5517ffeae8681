`timescale 1ns/1ps

package tfw_gating_pkg;

    // REGISTRY
    // Keys are a wrapper's path below dut and the side, as in
    // "u_queue.gen_queue_bank[0].gen_queue_slice[6].u_queue_slice write".
    int unsigned pin_pulses[string];                  // rising edges at the macro's clock pin
    int unsigned pin_accesses[string];                // edges with the macro's enable high
    int unsigned gate_open[string];                   // checked edges with the gate's enable high
    int unsigned gate_closed[string];
    bit          checking;                            // set by the bench once reset has acted
    int          failures;
    string       first_failure;

    function automatic void fail(string message);
        if (failures == 0)
            first_failure = message;
        failures++;
    endfunction

    // The names agree in the RTL and in a flat netlist, where the macros and
    // the gate cells keep their instance names.
    function automatic string below_dut(string path);
        for (int i = 0; i + 4 <= path.len(); i++)
            if (path.substr(i, i + 3) == "dut.")
                return path.substr(i + 4, path.len() - 1);
        return "";
    endfunction

    function automatic bit ends_with(string text, string tail);
        return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
    endfunction

    function automatic string strip(string text, string tail);
        return text.substr(0, text.len() - tail.len() - 1);
    endfunction

endpackage

// Bound into every register-file clock gate. On each edge with scan_en low,
// the macro's clock pin must pulse exactly when the gate's enable was high.
module tfw_gate_probe (
    input wire enable,
    input wire gated_clock
);

    import tfw_gating_pkg::*;

    string       path;
    string       key;
    bit          armed;
    bit          enable_before;
    bit          scan_before;
    int unsigned pulses;
    int unsigned pulses_before;

    initial begin
        path = below_dut($sformatf("%m"));
        if (ends_with(path, ".u_read_gate.u_icg.u_gating_probe"))
            key = {strip(path, ".u_read_gate.u_icg.u_gating_probe"), " read"};
        else if (ends_with(path, ".u_write_gate.u_icg.u_gating_probe"))
            key = {strip(path, ".u_write_gate.u_icg.u_gating_probe"), " write"};
        else
            fail($sformatf("gate %s drives no register-file clock pin", path));
        gate_open[key] = 0;
        gate_closed[key] = 0;
    end

    // The enable and the pin count are read in the middle of the low phase,
    // when the latch of the gate follows the enable and no edge is near.
    always @(tfw_gating_tb.sample_tick) begin
        pulses = pin_pulses.exists(key) ? pin_pulses[key] : 0;
        if (!pin_pulses.exists(key))
            fail($sformatf("gate of %s: no macro clock pin with this name", key));
        else if (armed && checking && scan_before) begin
            if (pulses - pulses_before != 32'(enable_before))
                fail($sformatf("%s: %0d clock pin edges with the gate's enable %0b", key, pulses - pulses_before,
                               enable_before));
            if (enable_before)
                gate_open[key]++;
            else
                gate_closed[key]++;
        end
        armed = 1;
        enable_before = enable;
        scan_before = !tfw_gating_tb.scan_en;
        pulses_before = pulses;
    end

endmodule

// Bound into every register-file macro. It counts the edges of both clock
// pins, and the macro's read or write enable must never be high on an edge
// that its clock pin does not get.
module tfw_macro_probe (
    input wire read_clock,
    input wire read_enable,
    input wire write_clock,
    input wire write_enable
);

    import tfw_gating_pkg::*;

    string       path;
    string       read_key;
    string       write_key;
    bit          armed;
    bit          read_before;
    bit          write_before;
    int unsigned read_pulses;
    int unsigned write_pulses;
    int unsigned read_pulses_before;
    int unsigned write_pulses_before;

    initial begin
        path = below_dut($sformatf("%m"));
        if (!ends_with(path, ".u_macro.u_gating_probe"))
            fail($sformatf("register file %s is not the macro of a wrapper", path));
        path = strip(path, ".u_macro.u_gating_probe");
        read_key = {path, " read"};
        write_key = {path, " write"};
        pin_pulses[read_key] = 0;
        pin_pulses[write_key] = 0;
        pin_accesses[read_key] = 0;
        pin_accesses[write_key] = 0;
    end

    always @(posedge read_clock) begin
        read_pulses++;
        pin_pulses[read_key] = read_pulses;
    end

    always @(posedge write_clock) begin
        write_pulses++;
        pin_pulses[write_key] = write_pulses;
    end

    always @(tfw_gating_tb.sample_tick) begin
        if (armed && checking) begin
            if (read_before && read_pulses == read_pulses_before)
                fail($sformatf("%s: enable high on an edge that the clock pin did not get", read_key));
            if (write_before && write_pulses == write_pulses_before)
                fail($sformatf("%s: enable high on an edge that the clock pin did not get", write_key));
            pin_accesses[read_key] += 32'(read_before);
            pin_accesses[write_key] += 32'(write_before);
        end
        armed = 1;
        read_before = read_enable;
        write_before = write_enable;
        read_pulses_before = read_pulses;
        write_pulses_before = write_pulses;
    end

endmodule
