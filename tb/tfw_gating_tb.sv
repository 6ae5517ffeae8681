`timescale 1ns/1ps

module tfw_gating_tb;

    import tfw_model_pkg::*;
    import tfw_agents_pkg::*;

    // PORTS
    logic         gpu_clk = 0;
    logic         gpu_rst_n = 0;
    logic         vary_valid = 0;
    logic [255:0] vary_data = 0;
    logic [4:0]   vary_slot = 0;
    logic         vary_last = 0;
    logic         vary_ready;
    logic         topo_valid = 0;
    logic [63:0]  topo_data = 0;
    logic         topo_ready;
    logic         resp_valid;
    logic [63:0]  resp_data;
    logic         resp_ready = 0;
    logic         axi_awvalid;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic [2:0]   axi_awsize;
    logic [1:0]   axi_awburst;
    logic [1:0]   axi_awid;
    logic [3:0]   axi_awcache;
    logic [2:0]   axi_awprot;
    logic         axi_awready = 0;
    logic         axi_wvalid;
    logic [511:0] axi_wdata;
    logic [63:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_wready = 0;
    logic         axi_bvalid = 0;
    logic [1:0]   axi_bresp = 0;
    logic [1:0]   axi_bid = 0;
    logic         axi_bready;
    logic         scan_en = 0;
    logic [15:0]  scan_in = 0;
    logic [15:0]  scan_out;

    tfw dut (
        .gpu_clk    (gpu_clk),
        .gpu_rst_n  (gpu_rst_n),
        .vary_valid (vary_valid),
        .vary_data  (vary_data),
        .vary_slot  (vary_slot),
        .vary_last  (vary_last),
        .vary_ready (vary_ready),
        .topo_valid (topo_valid),
        .topo_data  (topo_data),
        .topo_ready (topo_ready),
        .resp_valid (resp_valid),
        .resp_data  (resp_data),
        .resp_ready (resp_ready),
        .axi_awvalid(axi_awvalid),
        .axi_awaddr (axi_awaddr),
        .axi_awlen  (axi_awlen),
        .axi_awsize (axi_awsize),
        .axi_awburst(axi_awburst),
        .axi_awid   (axi_awid),
        .axi_awcache(axi_awcache),
        .axi_awprot (axi_awprot),
        .axi_awready(axi_awready),
        .axi_wvalid (axi_wvalid),
        .axi_wdata  (axi_wdata),
        .axi_wstrb  (axi_wstrb),
        .axi_wlast  (axi_wlast),
        .axi_wready (axi_wready),
        .axi_bvalid (axi_bvalid),
        .axi_bresp  (axi_bresp),
        .axi_bid    (axi_bid),
        .axi_bready (axi_bready),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // CLOCK
    // sample_tick toggles in the middle of every low phase, where the probes
    // read the gate enables and the clock pin counts.
    real period_ns;
    bit  sample_tick;

    initial begin
        real low_ns;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.666;
        low_ns = $rtoi(period_ns * 500.0) / 1000.0;
        forever begin
            #(low_ns / 2) sample_tick = !sample_tick;
            #(low_ns / 2) gpu_clk = 1;
            #(period_ns - low_ns) gpu_clk = 0;
        end
    end

    // GATING PROBES
    bind ICGx8DC_ASAP7_75t_R tfw_gate_probe u_gating_probe (
        .enable     (ENA),
        .gated_clock(GCLK)
    );

    bind fakeregfile_128x64 tfw_macro_probe u_gating_probe (
        .read_clock  (rclk),
        .read_enable (ren_in),
        .write_clock (wclk),
        .write_enable(wen_in)
    );

    bind fakeregfile_64x64 tfw_macro_probe u_gating_probe (
        .read_clock  (rclk),
        .read_enable (ren_in),
        .write_clock (wclk),
        .write_enable(wen_in)
    );

    // BENCH STATE
    localparam int RESET_CYCLES = 8;
    localparam int CYCLE_LIMIT  = 12000;
    localparam int QUIET_LIMIT  = 1000;

    int           seed;
    int           ready_percent;
    int           captures;
    int           cycle;
    int           last_progress;
    bit           in_reset = 1;
    bit           finished;
    random_source random;
    tfw_model     model;
    tiler         source;
    l2_port       l2;
    bit           resp_take;

    bit           held_resp;
    bit           held_aw;
    bit           held_w;
    bit [63:0]    held_resp_data;
    bit [62:0]    held_aw_payload;
    bit [576:0]   held_w_payload;

    function automatic void fail(string message);
        if (finished)
            return;
        finished = 1;
        $display("BENCH FAIL: seed %0d cycle %0d: %s", seed, cycle, message);
        $error("%s", message);
        $finish;
    endfunction

    // CYCLE STEP
    // Outputs come from flip-flops, so their values in the middle of a cycle
    // decide the transfers of the next rising edge.
    function automatic void step();
        bit [62:0]  aw_payload = {axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache, axi_awprot};
        bit [576:0] w_payload = {axi_wdata, axi_wstrb, axi_wlast};
        bit fire_vary;
        bit fire_topo;
        bit fire_resp;
        bit fire_aw;
        bit fire_w;
        bit fire_b;

        cycle++;
        if (tfw_gating_pkg::failures > 0)
            fail(tfw_gating_pkg::first_failure);
        if (in_reset)
            return;

        // held transfers
        if (held_resp && (!resp_valid || resp_data != held_resp_data))
            fail("resp_valid fell or resp_data changed before resp_ready");
        if (held_aw && (!axi_awvalid || aw_payload != held_aw_payload))
            fail("axi_awvalid fell or the AW payload changed before axi_awready");
        if (held_w && (!axi_wvalid || w_payload != held_w_payload))
            fail("axi_wvalid fell or the W payload changed before axi_wready");
        if (resp_valid && !held_resp)
            model.resp_offer();

        // sources and sinks
        source.decide(cycle);
        l2.decide(cycle);
        resp_take = random.chance(ready_percent);
        vary_valid = source.vary_valid;
        vary_data = source.vary_data;
        vary_slot = source.vary_slot;
        vary_last = source.vary_last;
        topo_valid = source.topo_valid;
        topo_data = source.topo_data;
        resp_ready = resp_take;
        axi_awready = l2.awready;
        axi_wready = l2.wready;
        axi_bvalid = l2.bvalid;
        axi_bid = l2.bid;
        axi_bresp = l2.bresp;

        // transfers of the coming edge
        fire_vary = vary_valid && vary_ready;
        fire_topo = topo_valid && topo_ready;
        fire_resp = resp_valid && resp_ready;
        fire_aw = axi_awvalid && axi_awready;
        fire_w = axi_wvalid && axi_wready;
        fire_b = axi_bvalid && axi_bready;
        held_resp = resp_valid && !fire_resp;
        held_aw = axi_awvalid && !fire_aw;
        held_w = axi_wvalid && !fire_w;
        held_resp_data = resp_data;
        held_aw_payload = aw_payload;
        held_w_payload = w_payload;
        if (fire_vary || fire_topo || fire_resp || fire_aw || fire_w || fire_b)
            last_progress = cycle;

        if (fire_topo) begin
            model.topo_word(cycle, topo_data);
            source.topo_fired(cycle);
        end
        if (fire_vary) begin
            model.vary_beat(cycle, vary_slot, vary_data, vary_last);
            source.vary_fired(cycle);
        end
        if (fire_aw) begin
            model.aw_transfer(cycle, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache,
                              axi_awprot);
            l2.aw_fired(axi_awid, axi_awlen);
        end
        if (fire_w) begin
            void'(model.w_transfer(cycle, axi_wdata, axi_wstrb, axi_wlast));
            l2.w_fired(cycle);
        end
        if (fire_b) begin
            model.b_transfer(cycle, axi_bid, axi_bresp);
            l2.b_fired();
        end
        if (fire_resp && model.resp_transfer(cycle, resp_data))
            source.acks++;
        if (model.failures > 0)
            fail(model.first_failure);
        if (tfw_gating_pkg::failures > 0)
            fail(tfw_gating_pkg::first_failure);

        if (cycle > CYCLE_LIMIT)
            fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
        if (cycle - last_progress > QUIET_LIMIT)
            fail($sformatf("watchdog: no transfer on any channel for %0d cycles", QUIET_LIMIT));
    endfunction

    always @(negedge gpu_clk)
        if (!finished)
            step();

    // DECLARATIONS
    typedef bit [39:0] bases_t[4];
    typedef bit [31:0] sizes_t[4];

    function automatic bases_t bases_from(bit [39:0] first);
        bases_t bases;
        for (int b = 0; b < 4; b++)
            bases[b] = first + b * 40'h1_0000;
        return bases;
    endfunction

    function automatic sizes_t sizes_all(bit [31:0] size);
        sizes_t sizes;
        for (int b = 0; b < 4; b++)
            sizes[b] = size;
        return sizes;
    endfunction

    // A run of index words over new vertices after an idle gap on both
    // inbound channels, so that every macro falls idle before it.
    function automatic void burst(tiler_plan plan, int references, int gap);
        int first_vertex = plan.vary.size();
        plan.next_gap = gap;
        plan.stream(references, 20, 0, 8, 2);
        if (plan.vary.size() > first_vertex)
            plan.vary[first_vertex].gap = gap;
    endfunction

    // CAPTURES
    // Sixteen components over four buffers, so that a vertex writes all
    // eight window banks and every buffer fills both queue banks. The replay
    // batch reads both replay memories and writes back the first pass's word.
    function automatic tiler_plan gating_plan();
        tiler_plan plan = new(random);
        int strides[4] = '{16, 16, 16, 16};
        int counts[4] = '{4, 4, 4, 4};

        plan.declare(64'h0000_0000_0000_FFFF, counts, bases_from(40'h50_0000_0000), sizes_all(32'h0000_4000),
                     strides);
        plan.open();
        plan.batch(0);
        plan.draw(TRIANGLE_STRIP);
        for (int b = 0; b < 6; b++)
            burst(plan, random.between(4, 10), 40);
        plan.query(COUNTER_WRITTEN);
        plan.close();
        captures++;

        plan.open();
        plan.batch(1);
        plan.draw(POINTS);
        for (int b = 0; b < 4; b++)
            burst(plan, random.between(12, 20), 30);
        plan.query(COUNTER_SKIPPED);
        plan.close();
        captures++;

        // a lone point after a long gap
        plan.open();
        plan.draw(POINTS);
        burst(plan, 1, 120);
        plan.close();
        captures++;
        return plan;
    endfunction

    // GATING SUMMARY
    // Every gate and macro pin of the grade must have been seen, each gate
    // both open and closed, and each pin accessed.
    function automatic void check_gating();
        string wrappers[$];
        string sides[2] = '{" read", " write"};
        int unsigned open_edges;
        int unsigned closed_edges;
        for (int b = 0; b < 8; b++)
            wrappers.push_back($sformatf("u_intake.gen_window_bank[%0d].u_window_bank", b));
        for (int m = 0; m < 2; m++)
            wrappers.push_back($sformatf("u_replay.gen_replay_ram[%0d].u_replay_ram", m));
        for (int q = 0; q < 2; q++)
            for (int k = 0; k < 8; k++)
                wrappers.push_back($sformatf("u_queue.gen_queue_bank[%0d].gen_queue_slice[%0d].u_queue_slice", q, k));

        if (tfw_gating_pkg::gate_open.size() != 2 * wrappers.size())
            fail($sformatf("%0d register-file clock gates found, %0d expected", tfw_gating_pkg::gate_open.size(),
                           2 * wrappers.size()));
        if (tfw_gating_pkg::pin_pulses.size() != 2 * wrappers.size())
            fail($sformatf("%0d register-file clock pins found, %0d expected", tfw_gating_pkg::pin_pulses.size(),
                           2 * wrappers.size()));
        foreach (wrappers[i])
            foreach (sides[s]) begin
                string key = {wrappers[i], sides[s]};
                if (!tfw_gating_pkg::gate_open.exists(key) || !tfw_gating_pkg::pin_pulses.exists(key))
                    fail($sformatf("%s: no gate or no macro clock pin", key));
                else if (tfw_gating_pkg::gate_open[key] == 0 || tfw_gating_pkg::gate_closed[key] == 0)
                    fail($sformatf("%s: gate open on %0d edges and closed on %0d, where both must occur", key,
                                   tfw_gating_pkg::gate_open[key], tfw_gating_pkg::gate_closed[key]));
                else if (tfw_gating_pkg::pin_accesses[key] == 0)
                    fail($sformatf("%s: the macro never accessed", key));
                open_edges += tfw_gating_pkg::gate_open[key];
                closed_edges += tfw_gating_pkg::gate_closed[key];
            end
        if (tfw_gating_pkg::failures > 0)
            fail(tfw_gating_pkg::first_failure);
        $display("INFO %0d register-file clock gates, %0d gate edges checked, %0d open and %0d closed",
                 2 * wrappers.size(), open_edges + closed_edges, open_edges, closed_edges);
    endfunction

    // MAIN
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("ready_percent=%d", ready_percent))
            ready_percent = 100;
        random = new(seed);
        model = new();
        source = new(random);
        l2 = new(random);
        source.vary_percent = ready_percent;
        source.topo_percent = ready_percent;
        l2.aw_percent = ready_percent;
        l2.w_percent = ready_percent;
        l2.b_percent = ready_percent;
        l2.latency_low = 1;
        l2.latency_high = 6;

        // The reset reaches every unit two cycles after the pin, and the
        // enables load on the edge after that.
        repeat (4) @(posedge gpu_clk);
        tfw_gating_pkg::checking = 1;
        repeat (RESET_CYCLES - 4) @(posedge gpu_clk);
        @(negedge gpu_clk);
        gpu_rst_n = 1;
        source.load(gating_plan(), cycle);
        last_progress = cycle;
        in_reset = 0;

        while (!(source.done() && model.responses_due() == 0 && model.expected.size() == 0 && !model.busy_axi()))
            @(posedge gpu_clk);
        repeat (40) begin
            @(posedge gpu_clk);
            if (resp_valid || axi_awvalid || axi_wvalid)
                fail("an output is valid after the last expected transfer");
        end

        if (model.ends_acknowledged != captures)
            fail($sformatf("%0d of %0d captures acknowledged", model.ends_acknowledged, captures));
        check_gating();
        $display("INFO %0d cycles, %0d dwords written, %0d primitives written", cycle, model.dwords_written,
                 model.primitive_serial);
        $display("BENCH PASS");
        $finish;
    end

endmodule
