`timescale 1ns/1ps

module tfw_tb;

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
    real period_ns = 0.709;

    initial begin
        real low_ns;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.709;
        low_ns = $rtoi(period_ns * 500.0) / 1000.0;
        forever begin
            #(low_ns) gpu_clk = 1;
            #(period_ns - low_ns) gpu_clk = 0;
        end
    end

    // BENCH STATE
    string          test;
    int             seed;
    int             cycle;
    int             cycle_limit;
    random_source   random;
    tfw_model       model;
    tiler           tiler_agent;
    l2_port         l2;
    tiler_plan      next_plan;
    int             resp_percent = 100;
    bit             resp_hold;
    bit             resp_take;
    bit             reset_request = 1;
    bit             reset_active;
    bit             rst_driven;                       // gpu_rst_n as the last edge sampled it
    int             low_edges;
    int             high_edges;
    int             end_cycle = -1000;
    int             last_progress;
    bit             finished;
    bit             xcheck_on;
    bit             trace;
    int             inbound;

    // Outputs as sampled in the middle of the current cycle.
    bit             o_vary_ready;
    bit             o_topo_ready;
    bit             o_resp_valid;
    bit [63:0]      o_resp_data;
    bit             o_awvalid;
    bit [62:0]      o_aw;
    bit             o_wvalid;
    bit [576:0]     o_w;
    bit             o_bready;

    bit             held_resp;
    bit             held_aw;
    bit             held_w;
    bit [63:0]      held_resp_data;
    bit [62:0]      held_aw_payload;
    bit [576:0]     held_w_payload;

    // CHECKS
    function automatic void fail(string message);
        if (finished)
            return;
        finished = 1;
        $display("BENCH FAIL: test %s seed %0d cycle %0d: %s", test, seed, cycle, message);
        $error("%s", message);
        $finish;
    endfunction

    function automatic void miss(string name, real measured, real goal);
        $display("MISS %s %0.2f cycles against the goal of %0.2f", name, measured, goal);
    endfunction

    // +goal_percent below 100 tightens every goal, so that the miss lines can
    // be seen to appear.
    function automatic void report_rate(string name, real measured, real goal);
        int percent = 100;
        void'($value$plusargs("goal_percent=%d", percent));
        goal = goal * percent / 100.0;
        $display("FIGURE %s %0.3f", name, measured);
        if (measured > goal * 1.02)
            miss(name, measured, goal);
    endfunction

    // Cycle at which primitive `index` of a capture and every earlier one are
    // fully in L2.
    function automatic int completed(int capture, int index);
        int base_serial = model.capture_first[capture];
        int latest = 0;
        for (int s = base_serial; s <= base_serial + index; s++) begin
            if (!model.primitive_done.exists(s)) begin
                fail($sformatf("rate: primitive %0d of capture %0d was not written", s - base_serial, capture));
                return 0;
            end
            if (model.primitive_done[s] > latest)
                latest = model.primitive_done[s];
        end
        return latest;
    endfunction

    // Cycles per primitive over whole burst periods, from the end of the first
    // fifth of the run and within its first four fifths.
    function automatic real rate(int capture, int primitives, int period);
        int first = primitives / 5;
        int periods = period > 0 ? (primitives - 2 * first) / period : 0;
        if (periods < 1) begin
            fail($sformatf("rate: %0d primitives hold no whole burst period of %0d in their middle three fifths",
                           primitives, period));
            return 0.0;
        end
        return real'(completed(capture, first + periods * period) - completed(capture, first))
               / real'(periods * period);
    endfunction

    // CYCLE STEP
    // Everything happens in the middle of the cycle: the outputs are sampled,
    // the sources choose their inputs, and the transfers of the coming edge
    // follow from both, because no port of the block is combinational.
    function automatic void sample_outputs();
        o_vary_ready = vary_ready;
        o_topo_ready = topo_ready;
        o_resp_valid = resp_valid;
        o_resp_data = resp_data;
        o_awvalid = axi_awvalid;
        o_aw = {axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache, axi_awprot};
        o_wvalid = axi_wvalid;
        o_w = {axi_wdata, axi_wstrb, axi_wlast};
        o_bready = axi_bready;
    endfunction

    function automatic void check_outputs();
        bit any = o_vary_ready | o_topo_ready | o_resp_valid | o_awvalid | o_wvalid | o_bready;

        // reset
        if (!rst_driven && low_edges >= 2 && any)
            fail($sformatf("a valid or ready output is high %0d edges into reset", low_edges));
        if (rst_driven && high_edges <= 2 && reset_active && any)
            fail($sformatf("a valid or ready output is high %0d edges after reset was released", high_edges));
        if (rst_driven && high_edges == 5 && !o_bready)
            fail("axi_bready has not risen 4 cycles after reset");
        if (rst_driven && high_edges == 142 && tiler_agent.words_accepted == 0 && tiler_agent.topo_valid)
            fail("topo_ready has not risen 140 cycles after reset");
        if (!rst_driven || high_edges <= 2)
            return;

        // held transfers
        if (held_resp && (!o_resp_valid || o_resp_data != held_resp_data))
            fail("resp_valid fell or resp_data changed before resp_ready");
        if (held_aw && (!o_awvalid || o_aw != held_aw_payload))
            fail("axi_awvalid fell or the AW payload changed before axi_awready");
        if (held_w && (!o_wvalid || o_w != held_w_payload))
            fail("axi_wvalid fell or the W payload changed before axi_wready");

        // captures
        if (o_vary_ready && !model.capture_open && cycle >= end_cycle + 3)
            fail("vary_ready is high outside a capture");
        if (o_resp_valid && !held_resp)
            model.resp_offer();
    endfunction

    function automatic void choose_inputs();
        resp_take = reset_request || (!resp_hold && random.chance(resp_percent));
        if (reset_request) begin
            tiler_agent.offer_junk();
            l2.offer_junk();
            return;
        end
        tiler_agent.decide(cycle);
        l2.decide(cycle);
    endfunction

    function automatic void transfers();
        bit fire_vary = tiler_agent.vary_valid && o_vary_ready;
        bit fire_topo = tiler_agent.topo_valid && o_topo_ready;
        bit fire_resp = o_resp_valid && resp_ready;
        bit fire_aw = o_awvalid && l2.awready;
        bit fire_w = o_wvalid && l2.wready;
        bit fire_b = l2.bvalid && o_bready;

        held_resp = o_resp_valid && !fire_resp;
        held_aw = o_awvalid && !fire_aw;
        held_w = o_wvalid && !fire_w;
        held_resp_data = o_resp_data;
        held_aw_payload = o_aw;
        held_w_payload = o_w;

        // Transfers on the edges that sample the reset are lost on both sides.
        if (reset_request) begin
            held_resp = 0;
            held_aw = 0;
            held_w = 0;
            return;
        end
        if (fire_vary || fire_topo || fire_resp || fire_aw || fire_w || fire_b)
            last_progress = cycle;
        if (fire_vary || fire_topo)
            inbound++;

        if (trace)
            $display("TRACE %0d vary %0d/%0d topo %0d/%0d %016h resp %0d/%0d aw %0d/%0d w %0d/%0d b %0d/%0d", cycle,
                     tiler_agent.vary_valid, o_vary_ready, tiler_agent.topo_valid, o_topo_ready, tiler_agent.topo_data,
                     o_resp_valid, resp_ready, o_awvalid, l2.awready, o_wvalid, l2.wready, l2.bvalid, o_bready);
        if (fire_topo) begin
            model.topo_word(cycle, tiler_agent.topo_data);
            if (tiler_agent.topo_data[63:60] == WORD_END)
                end_cycle = cycle;
            tiler_agent.topo_fired(cycle);
        end
        if (fire_vary) begin
            model.vary_beat(cycle, tiler_agent.vary_slot, tiler_agent.vary_data, tiler_agent.vary_last);
            tiler_agent.vary_fired(cycle);
        end
        if (fire_aw) begin
            model.aw_transfer(cycle, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache,
                              axi_awprot);
            l2.aw_fired(axi_awid, axi_awlen, cycle);
        end
        if (fire_w) begin
            if (model.bursts.size() == 0 && !o_awvalid)
                fail("W beat sent before its burst's address was offered");
            void'(model.w_transfer(cycle, axi_wdata, axi_wstrb, axi_wlast));
            l2.w_fired(cycle);
        end
        if (fire_b) begin
            model.b_transfer(cycle, l2.bid, l2.bresp);
            l2.b_fired();
        end
        if (fire_resp) begin
            if (model.resp_transfer(cycle, o_resp_data))
                tiler_agent.acks++;
        end
        if (model.failures > 0)
            fail(model.first_failure);
    endfunction

    function automatic void drive_inputs();
        gpu_rst_n = !reset_request;
        resp_ready = resp_take;
        vary_valid = tiler_agent.vary_valid;
        vary_data = tiler_agent.vary_data;
        vary_slot = tiler_agent.vary_slot;
        vary_last = tiler_agent.vary_last;
        topo_valid = tiler_agent.topo_valid;
        topo_data = tiler_agent.topo_data;
        axi_awready = l2.awready;
        axi_wready = l2.wready;
        axi_bvalid = l2.bvalid;
        axi_bid = l2.bid;
        axi_bresp = l2.bresp;
    endfunction

    function automatic void step();
        cycle++;
        if (rst_driven) begin
            high_edges++;
            if (high_edges == 1)
                low_edges = 0;
        end else begin
            high_edges = 0;
            low_edges++;
        end
        sample_outputs();
        if (xcheck_on && (rst_driven || low_edges >= 2)
            && $isunknown({vary_ready, topo_ready, resp_valid, axi_awvalid, axi_wvalid, axi_wlast, axi_bready}))
            fail("a control output is unknown once reset has acted");
        check_outputs();

        if (reset_request && !reset_active) begin
            reset_active = 1;
            model.reset();
            l2.reset();
            tiler_agent.load(null, cycle);
        end else if (!reset_request && reset_active) begin
            if (high_edges > 2)
                reset_active = 0;
            if (next_plan != null) begin
                tiler_agent.load(next_plan, cycle);
                l2.reset();
                next_plan = null;
            end
        end

        choose_inputs();
        drive_inputs();
        transfers();
        rst_driven = !reset_request;

        if (cycle > cycle_limit)
            fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
        if (cycle - last_progress > 3000)
            fail("watchdog: no transfer on any channel for 3000 cycles");
    endfunction

    always @(negedge gpu_clk)
        if (!finished)
            step();

    // RUN CONTROL
    task automatic wait_cycles(int count);
        repeat (count) @(posedge gpu_clk);
    endtask

    task automatic apply_reset(tiler_plan plan, int length);
        reset_request = 1;
        wait_cycles(length);
        next_plan = plan;
        reset_request = 0;
        wait_cycles(1);
    endtask

    task automatic wait_done();
        int quiet = 0;
        while (!(tiler_agent.done() && model.responses_due() == 0 && model.expected.size() == 0
                 && !model.busy_axi()))
            wait_cycles(1);
        while (quiet < 40) begin
            wait_cycles(1);
            quiet++;
            if (o_resp_valid || o_awvalid || o_wvalid)
                fail("an output is valid after the last expected transfer");
        end
    endtask

    task automatic wait_capture(int capture);
        while (model.capture_serial < capture)
            wait_cycles(1);
    endtask

    task automatic wait_word(int word);
        while (tiler_agent.words_accepted <= word)
            wait_cycles(1);
    endtask

    // DECLARATIONS
    typedef int        counts_t[4];
    typedef bit [39:0] bases_t[4];
    typedef bit [31:0] sizes_t[4];

    function automatic bases_t bases_from(bit [39:0] first, bit [39:0] spacing);
        bases_t bases;
        for (int b = 0; b < 4; b++)
            bases[b] = first + b * spacing;
        return bases;
    endfunction

    function automatic sizes_t sizes_all(bit [31:0] size);
        sizes_t sizes;
        for (int b = 0; b < 4; b++)
            sizes[b] = size;
        return sizes;
    endfunction

    function automatic bit [63:0] low_mask(int components);
        return components >= 64 ? '1 : (64'd1 << components) - 1;
    endfunction

    function automatic tiler_plan new_plan();
        tiler_plan plan = new(random);
        return plan;
    endfunction

    // TESTS
    // Triangle strips of 16 components over four buffers, L2 always ready.
    localparam int WORKLOAD_VERTICES = 1202;

    task automatic run_workload();
        tiler_plan plan = new_plan();
        plan.declare(low_mask(16), '{4, 4, 4, 4}, bases_from(40'h10_0000_0000, 40'h10_0000),
                        sizes_all(32'h0010_0000), '{16, 16, 16, 16});
        plan.open();
        plan.draw(TRIANGLE_STRIP, 1);
        plan.stream(WORKLOAD_VERTICES);
        plan.query(COUNTER_WRITTEN);
        plan.close();
        plan.query(COUNTER_GENERATED);
        l2.latency_low = 2;
        l2.latency_high = 4;
        cycle_limit = 8000;
        apply_reset(plan, 8);
        wait_done();
        report_rate("triangle_cycles",
                    rate(1, WORKLOAD_VERTICES - 2, burst_period(3, '{4, 4, 4, 4}, '{16, 16, 16, 16})), 3.0);
    endtask

    // RATE CASES
    // The goal of a case is the slowest of the pack (LANES components a
    // cycle), the varying port (one beat a cycle) and the W channel (one
    // 64-byte beat a cycle, gaps between vertices included).
    localparam int LANES = 16;

    typedef struct {
        string name;
        int    capture;
        int    primitives;
        int    period;
        real   goal;
    } rate_case_t;

    rate_case_t rate_cases[$];

    // Primitives after which every used buffer has moved by whole 16-beat
    // bursts (1 KB) and a topology word of eight indices has ended, so that
    // the pattern of bursts starts again.
    function automatic int burst_period(int corners, counts_t counts, int strides[4]);
        for (int period = 8; period <= 2048; period += 8) begin
            bit whole = 1;
            for (int b = 0; b < 4; b++)
                if (counts[b] > 0 && (period * corners * strides[b]) % 1024 != 0)
                    whole = 0;
            if (whole)
                return period;
        end
        fail("rate: no burst period up to 2048 primitives");
        return 0;
    endfunction

    function automatic void rate_case(tiler_plan plan, string name, int topology, bit [63:0] mask, counts_t counts,
                                      int strides[4], bit [39:0] base, int primitives);
        rate_case_t entry;
        int corners = topology == POINTS ? 1 : topology <= LINE_STRIP ? 2 : 3;
        int fresh = topology == LINE_LIST ? 2 : topology == TRIANGLE_LIST ? 3 : 1;
        int references = topology == POINTS || topology == LINE_LIST || topology == TRIANGLE_LIST
                         ? primitives * fresh : primitives + corners - 1;
        real pack = (corners * $countones(mask) + LANES - 1) / LANES;
        real port;
        real beats = 0.0;
        plan.declare(mask, counts, bases_from(base, 40'h4_0000), sizes_all(32'h0004_0000), strides);
        port = fresh * plan.beats;
        for (int b = 0; b < 4; b++)
            if (counts[b] > 0)
                beats += strides[b] < 64 ? corners * strides[b] / 64.0 : corners * ((4 * counts[b] + 63) / 64);
        plan.open();
        plan.draw(topology, rate_cases.size());
        plan.stream(references, 0, 0, topology == TRIANGLE_LIST ? 6 : 8, topology == TRIANGLE_LIST ? 3 : 8);
        plan.close();
        entry.name = name;
        entry.capture = rate_cases.size() + 1;
        entry.primitives = primitives;
        entry.period = burst_period(corners, counts, strides);
        entry.goal = pack > port ? pack : port;
        entry.goal = beats > entry.goal ? beats : entry.goal;
        rate_cases.push_back(entry);
    endfunction

    function automatic void report_rates();
        foreach (rate_cases[i])
            report_rate(rate_cases[i].name, rate(rate_cases[i].capture, rate_cases[i].primitives, rate_cases[i].period),
                        rate_cases[i].goal);
    endfunction

    // Unequal strides, lists, points and line strips at several sizes.
    task automatic run_rates();
        tiler_plan plan = new_plan();
        rate_case(plan, "rate_strip_n16_gaps", TRIANGLE_STRIP, 64'h0000_0000_00FF_FF00, '{5, 3, 6, 2},
                  '{20, 16, 24, 40}, 40'h20_0000_0000, 440);
        rate_case(plan, "rate_strip_n40", TRIANGLE_STRIP, low_mask(40), '{16, 8, 8, 8}, '{64, 32, 40, 32},
                  40'h21_0000_0000, 216);
        rate_case(plan, "rate_list_n16", TRIANGLE_LIST, low_mask(16), '{4, 4, 4, 4}, '{16, 16, 16, 16},
                  40'h22_0000_0000, 240);
        rate_case(plan, "rate_points_n8", POINTS, low_mask(8), '{8, 0, 0, 0}, '{32, 0, 0, 0}, 40'h23_0000_0000,
                  240);
        rate_case(plan, "rate_line_strip_n24", LINE_STRIP, low_mask(24), '{8, 8, 8, 0}, '{32, 32, 32, 0},
                  40'h24_0000_0000, 160);
        rate_case(plan, "rate_strip_n4", TRIANGLE_STRIP, low_mask(4), '{0, 0, 4, 0}, '{0, 0, 16, 0},
                  40'h25_0000_0000, 240);
        cycle_limit = 12000;
        apply_reset(plan, 8);
        wait_done();
        report_rates();
    endtask

    // Strips and fans under long queue-full stalls, with slots rewritten as
    // early as the window rules allow, and the old contents of a slot taken by
    // a word accepted while the pack is stalled.
    task automatic run_stalls();
        tiler_plan plan = new_plan();
        int list_word;
        int new_vertex;
        int slots[$];
        int waited;

        plan.newest_first = 1;
        plan.declare(low_mask(16), '{4, 4, 4, 4}, bases_from(40'h30_0000_0000, 40'h4_0000),
                        sizes_all(32'h0004_0000), '{16, 16, 16, 16});
        plan.open();
        plan.draw(TRIANGLE_STRIP, 1);
        plan.stream(200, 0, 3, 8, 1);
        plan.close();

        plan.declare(64'h0000_0000_0F0F_0F00, '{6, 6, 0, 0}, bases_from(40'h31_0000_0000, 40'h4_0000),
                        sizes_all(32'h0004_0000), '{24, 32, 0, 0});
        plan.open();
        plan.draw(TRIANGLE_FAN, 2);
        plan.stream(140, 0, 4, 8, 1);
        plan.close();

        plan.newest_first = 0;
        plan.declare('1, '{16, 16, 16, 16}, bases_from(40'h32_0000_0000, 40'h4_0000),
                        sizes_all(32'h0004_0000), '{64, 64, 64, 64});
        plan.open();
        plan.draw(TRIANGLE_LIST, 3);
        for (int s = 0; s < 9; s++)
            void'(plan.new_vertex(s));
        for (int i = 0; i < 33; i++) begin
            slots.push_back(6 + i % 3);
            if (slots.size() == 8 || i == 32) begin
                plan.index(slots);
                slots.delete();
            end
        end
        list_word = plan.topo.size();
        plan.index('{0, 1, 2, 3, 4, 5});
        new_vertex = plan.vary.size();
        void'(plan.new_vertex(5));
        slots.push_back(5);
        slots.push_back(plan.new_vertex());
        slots.push_back(plan.new_vertex());
        plan.index(slots);
        plan.query(COUNTER_WRITTEN);
        plan.close();

        l2.stall_period = 420;
        l2.stall_length = 300;
        l2.latency_low = 1;
        l2.latency_high = 30;
        cycle_limit = 14000;
        apply_reset(plan, 8);

        wait_capture(3);
        l2.stall_period = 0;
        l2.w_hold = 1;
        for (waited = 0; tiler_agent.words_accepted <= list_word && waited < 600; waited++)
            wait_cycles(1);
        $display("INFO list word (0,1,2),(3,4,5) accepted with W held: %0d", tiler_agent.words_accepted > list_word);
        for (waited = 0; tiler_agent.vary_next == new_vertex && tiler_agent.beat_next == 0 && waited < 200; waited++)
            wait_cycles(1);
        $display("INFO first beat of the new vertex for slot 5 accepted with W held: %0d",
                 tiler_agent.vary_next > new_vertex || tiler_agent.beat_next > 0);
        l2.w_hold = 0;
        wait_done();
    endtask

    // Every topology, restarts, draw changes, degenerate primitives, bad words,
    // and an open triangle-list vertex released by a draw word.
    task automatic run_topologies();
        tiler_plan plan = new_plan();
        int open_slots[$];
        int slots[$];

        plan.declare(64'h0000_0000_0301_0C0F, '{2, 3, 4, 0}, bases_from(40'h40_0000_0000, 40'h4_0000),
                        sizes_all(32'h0004_0000), '{8, 16, 16, 0});
        plan.open();
        plan.extra_beat_percent = 30;
        for (int code = 0; code < 8; code++) begin
            plan.draw(code, 32'h100 * code + 7);
            plan.stream(random.between(10, 30), 25, 10, 8, 1);
            if (code == 3)
                plan.query(COUNTER_GENERATED);
        end
        plan.query(COUNTER_STATUS);

        // open vertex of a triangle list
        plan.draw(TRIANGLE_LIST, 32'hAAAA);
        for (int i = 0; i < 4; i++)
            open_slots.push_back(plan.new_vertex());
        plan.index(open_slots);
        plan.draw(TRIANGLE_LIST, 32'hBBBB);
        void'(plan.new_vertex(open_slots[3]));
        slots.push_back(open_slots[3]);
        slots.push_back(plan.new_vertex());
        slots.push_back(open_slots[3]);
        plan.index(slots);

        // open line-list vertex, degenerate strip and restart inside a word
        plan.draw(LINE_LIST, 9);
        plan.stream(3);
        plan.draw(TRIANGLE_STRIP, 10);
        slots.delete();
        for (int i = 0; i < 3; i++)
            slots.push_back(plan.new_vertex());
        slots.push_back(slots[2]);
        slots.push_back(slots[2]);
        slots.push_back(plan.new_vertex());
        slots.push_back(plan.new_vertex());
        slots.push_back(plan.new_vertex());
        plan.index(slots, '{0, 0, 0, 0, 1, 0, 0, 0});
        plan.query(COUNTER_WRITTEN);

        // bad words
        plan.raw(64'h0000_0000_0000_0000);
        plan.query(COUNTER_STATUS);
        plan.raw(64'h8000_0000_0000_0001);
        plan.raw(64'hF123_4567_89AB_CDEF);
        plan.raw({4'(WORD_INDEX), 4'd0, 56'd0});
        plan.raw({4'(WORD_INDEX), 4'd12, 56'd0});
        plan.query(8'h03);
        plan.query(8'h7F);
        plan.query(COUNTER_STATUS);
        plan.draw(TRIANGLE_FAN, 11);
        plan.stream(12, 30, 0, 4, 1);
        plan.close();

        // words that belong inside a capture
        plan.raw(index_word('{1, 2, 3}));
        plan.raw(draw_word(TRIANGLE_STRIP, 5));
        plan.raw(batch_word(0));
        plan.query(COUNTER_STATUS);
        plan.query(COUNTER_WRITTEN);

        // the next begin clears the status
        plan.open();
        plan.draw(POINTS, 12);
        plan.stream(10);
        plan.query(COUNTER_STATUS);
        plan.close();

        l2.latency_low = 1;
        l2.latency_high = 6;
        cycle_limit = 8000;
        apply_reset(plan, 8);
        wait_done();
    endtask

    // A capture of a random declaration: mask, counts, strides with and
    // without gaps, bases near 4 KB boundaries, and a random topology.
    function automatic void random_capture(tiler_plan plan, bit [39:0] region, int references);
        bit [63:0] mask = 0;
        counts_t counts = '{0, 0, 0, 0};
        int strides[4] = '{0, 0, 0, 0};
        bases_t bases;
        int n = random.between(1, 64);
        int counters[$] = '{0, 1, 2, 4, 5, 6, 7, 8};
        while ($countones(mask) < n)
            mask[random.below(64)] = 1;
        for (int c = 0; c < n; c++)
            counts[random.below(4)]++;
        for (int b = 0; b < 4; b++) begin
            if (counts[b] > 0)
                strides[b] = 4 * counts[b] + (random.chance(50) ? 4 * random.below(40) : 0);
            bases[b] = region + 40'h1_0000 * b + 40'hF00 + 4 * random.below(64);
        end
        plan.declare(mask, counts, bases, sizes_all(32'h0001_0000), strides);
        plan.open();
        plan.draw(random.below(6), random.word32());
        plan.stream(references / 2, 15, 5, 8, 1);
        plan.query(counters[random.below(counters.size())]);
        plan.stream(references - references / 2, 15, 5, 8, 1);
        plan.close();
    endfunction

    // Every ready and valid of the bench toggled at random.
    task automatic run_random();
        tiler_plan plan = new_plan();
        bit [63:0] mask = 0;
        int counters[$] = '{0, 1, 2, 4, 5, 6, 7, 8};

        plan.extra_beat_percent = 30;
        plan.declare(low_mask(16), '{4, 4, 4, 4}, bases_from(40'h50_0000_0000, 40'h4_0000),
                        sizes_all(32'h0004_0000), '{16, 16, 16, 16});
        plan.open();
        plan.draw(TRIANGLE_STRIP, 1);
        for (int i = 0; i < 6; i++) begin
            plan.stream(20, 10, 5, 8, 1);
            plan.query(counters[random.below(counters.size())]);
        end
        plan.close();

        while ($countones(mask) < 12)
            mask[random.below(32)] = 1;
        plan.declare(mask, '{3, 0, 5, 4}, bases_from(40'h51_0000_0FC0, 40'h4_0000),
                        sizes_all(32'h0004_0000), '{12, 0, 28, 16});
        plan.open();
        for (int i = 0; i < 6; i++) begin
            plan.draw(random.below(6), i);
            plan.stream(random.between(15, 35), 20, 5, 8, 1);
            plan.query(counters[random.below(counters.size())]);
        end
        plan.close();
        plan.query(COUNTER_STATUS);
        for (int i = 0; i < 4; i++)
            random_capture(plan, 40'h52_0000_0000 + 40'h10_0000 * i, 40);

        tiler_agent.vary_percent = 50;
        tiler_agent.topo_percent = 50;
        resp_percent = 50;
        l2.aw_percent = 50;
        l2.w_percent = 50;
        l2.b_percent = 50;
        l2.latency_low = 1;
        l2.latency_high = 12;
        l2.shuffle = 1;
        l2.error_percent = 4;
        cycle_limit = 16000;
        apply_reset(plan, 8);
        wait_done();
    endtask

    // Overflow part way through a draw, exact fits and bad declarations.
    task automatic run_overflow();
        tiler_plan plan = new_plan();
        sizes_t sizes;

        // buffer 1 fills after 12 triangles while buffer 0 has room
        sizes = '{32'h1000, 32'd592, 32'h1000, 32'h1000};
        plan.declare(low_mask(8), '{4, 4, 0, 0}, bases_from(40'h60_0000_0000, 40'h1_0000), sizes,
                        '{16, 16, 0, 0});
        plan.open();
        plan.draw(TRIANGLE_STRIP, 1);
        plan.stream(7);
        plan.query(COUNTER_WRITTEN);
        plan.query(COUNTER_OFFSET + 1);
        plan.stream(10);
        plan.query(COUNTER_STATUS);
        plan.stream(15);
        for (int counter = 0; counter < 9; counter++)
            plan.query(counter);
        plan.close();

        // points that fill three buffers exactly
        sizes = '{32'd200, 32'd80, 32'd400, 32'd0};
        plan.declare(low_mask(10), '{5, 1, 4, 0}, bases_from(40'h61_0000_0FF0, 40'h1_0000), sizes,
                        '{20, 8, 40, 0});
        plan.open();
        plan.draw(POINTS, 2);
        plan.stream(10);
        plan.query(COUNTER_STATUS);
        plan.stream(4);
        plan.query(COUNTER_GENERATED);
        plan.query(COUNTER_WRITTEN);
        plan.query(COUNTER_OFFSET + 0);
        plan.query(COUNTER_OFFSET + 2);
        plan.close();

        // counts that do not add up to the mask
        plan.declare(low_mask(8), '{4, 3, 0, 0}, bases_from(40'h62_0000_0000, 40'h1_0000),
                        sizes_all(32'h1000), '{16, 16, 0, 0});
        plan.open();
        plan.draw(POINTS, 3);
        plan.stream(10);
        plan.query(COUNTER_GENERATED);
        plan.close();

        // a stride too short for its components
        plan.declare(low_mask(8), '{4, 4, 0, 0}, bases_from(40'h62_0000_0000, 40'h1_0000),
                        sizes_all(32'h1000), '{16, 12, 0, 0});
        plan.open();
        plan.draw(LINE_STRIP, 4);
        plan.stream(9);
        plan.query(COUNTER_STATUS);
        plan.close();

        // nothing captured
        plan.declare(0, '{0, 0, 0, 0}, bases_from(40'h62_0000_0000, 40'h1_0000), sizes_all(32'h1000),
                        '{16, 16, 0, 0});
        plan.open();
        plan.draw(POINTS, 5);
        plan.stream(5);
        plan.close();

        // a good capture after the bad ones
        plan.declare(low_mask(8), '{0, 0, 0, 8}, bases_from(40'h63_0000_0000, 40'h1_0000),
                        sizes_all(32'h1000), '{0, 0, 0, 32});
        plan.open();
        plan.draw(TRIANGLE_FAN, 6);
        plan.stream(12);
        plan.query(COUNTER_STATUS);
        plan.close();

        l2.latency_low = 1;
        l2.latency_high = 8;
        cycle_limit = 8000;
        apply_reset(plan, 8);
        wait_done();
    endtask

    // New and replayed batches, a replay after a partial first pass, and
    // primitives lost to an overflow that a replay skips.
    task automatic run_replay();
        tiler_plan plan = new_plan();
        sizes_t sizes;

        plan.declare(low_mask(8), '{4, 4, 0, 0}, bases_from(40'h70_0000_0000, 40'h1_0000),
                        sizes_all(32'h8000), '{16, 16, 0, 0});
        plan.open();
        plan.batch(0);
        plan.draw(TRIANGLE_STRIP, 1);
        plan.stream(42);
        plan.query(COUNTER_WRITTEN);
        plan.close();

        plan.declare(low_mask(8), '{4, 4, 0, 0}, bases_from(40'h71_0000_0000, 40'h1_0000),
                        sizes_all(32'h8000), '{16, 16, 0, 0});
        plan.open();
        plan.batch(1);
        plan.draw(TRIANGLE_STRIP, 1);
        plan.stream(62);
        plan.query(COUNTER_SKIPPED);
        plan.query(COUNTER_GENERATED);
        plan.close();

        // partial first pass
        plan.open();
        plan.batch(0);
        plan.draw(TRIANGLE_LIST, 2);
        plan.stream(75, 0, 0, 6, 3);
        plan.close();
        plan.open();
        plan.batch(1);
        plan.draw(TRIANGLE_LIST, 2);
        plan.stream(180, 0, 0, 6, 3);
        plan.query(COUNTER_SKIPPED);
        plan.close();

        // replay inside one capture
        plan.open();
        plan.batch(0);
        plan.draw(POINTS, 3);
        plan.stream(10);
        plan.batch(1);
        plan.draw(POINTS, 3);
        plan.stream(15);
        plan.query(COUNTER_SKIPPED);
        plan.query(COUNTER_WRITTEN);
        plan.close();

        // a replayed primitive whose bit was set a few cycles earlier
        plan.open();
        plan.batch(0);
        plan.draw(POINTS, 5);
        plan.stream(2);
        plan.batch(1);
        plan.draw(POINTS, 5);
        plan.stream(3);
        plan.query(COUNTER_SKIPPED);
        plan.close();

        // primitives lost to an overflow are skipped on replay
        sizes = '{32'd480, 32'h8000, 32'h8000, 32'h8000};
        plan.declare(low_mask(8), '{4, 4, 0, 0}, bases_from(40'h72_0000_0000, 40'h1_0000), sizes,
                        '{16, 16, 0, 0});
        plan.open();
        plan.batch(0);
        plan.draw(TRIANGLE_STRIP, 4);
        plan.stream(22);
        plan.close();
        plan.declare(low_mask(8), '{4, 4, 0, 0}, bases_from(40'h73_0000_0000, 40'h1_0000),
                        sizes_all(32'h8000), '{16, 16, 0, 0});
        plan.open();
        plan.batch(1);
        plan.draw(TRIANGLE_STRIP, 4);
        plan.stream(27);
        plan.query(COUNTER_SKIPPED);
        plan.close();

        l2.latency_low = 1;
        l2.latency_high = 8;
        cycle_limit = 9000;
        apply_reset(plan, 8);
        wait_done();
    endtask

    // Back-to-back captures, queries in traffic, a config word inside a
    // capture, an over-long vertex, and an end with writes still in flight.
    task automatic run_captures();
        tiler_plan plan = new_plan();
        int counters[$] = '{0, 1, 2, 4, 5, 6, 7, 8};
        int long_slot;
        int points_end;
        int last_end;

        plan.declare(low_mask(16), '{4, 4, 4, 4}, bases_from(40'h80_0000_0FC4, 40'h1_0000),
                        sizes_all(32'h4000), '{16, 16, 16, 16});
        plan.open();
        plan.draw(TRIANGLE_STRIP, 1);
        for (int i = 0; i < 5; i++) begin
            plan.stream(12, 10, 0, 8, 1);
            plan.query(counters[random.below(counters.size())]);
        end
        plan.close();

        plan.declare(64'h00FF_FF00_00FF_0000, '{0, 12, 0, 12}, bases_from(40'h81_0000_1FF0, 40'h1_0000),
                        sizes_all(32'h4000), '{0, 48, 0, 64});
        plan.open();
        plan.draw(LINE_STRIP, 2);
        plan.stream(25);
        plan.configure(REGISTER_BASE + 1, 40'h99_0000_0000);
        plan.query(COUNTER_STATUS);
        plan.stream(25);
        plan.query(COUNTER_OFFSET + 3);
        plan.close();

        plan.declare(low_mask(5), '{5, 0, 0, 0}, bases_from(40'h82_0000_0000, 40'h1_0000),
                        sizes_all(32'h4000), '{20, 0, 0, 0});
        plan.open();
        plan.draw(POINTS, 3);
        plan.stream(30);
        long_slot = plan.new_vertex(-1, 10);
        plan.index('{long_slot});
        plan.stream(20);
        plan.query(COUNTER_STATUS);
        plan.stream(10);
        points_end = plan.topo.size();
        plan.close();

        plan.declare(low_mask(32), '{8, 8, 8, 8}, bases_from(40'h83_0000_0F00, 40'h1_0000),
                        sizes_all(32'h4000), '{32, 32, 32, 32});
        plan.open();
        plan.draw(TRIANGLE_FAN, 4);
        plan.stream(40);
        last_end = plan.topo.size();
        plan.close();
        plan.query(COUNTER_WRITTEN);
        plan.query(COUNTER_STATUS);
        plan.query(COUNTER_OFFSET + 2);

        l2.latency_low = 1;
        l2.latency_high = 10;
        cycle_limit = 9000;
        apply_reset(plan, 8);

        wait_word(points_end);
        l2.aw_hold = 1;
        wait_cycles(150);
        l2.aw_hold = 0;
        wait_word(last_end);
        l2.w_hold = 1;
        wait_cycles(200);
        l2.w_hold = 0;
        wait_done();
    endtask

    // A reset in the middle of a vertex, a burst and outstanding write
    // responses, and another while an end drains.
    task automatic run_reset();
        tiler_plan first = new_plan();
        tiler_plan second = new_plan();
        tiler_plan third = new_plan();
        int waited = 0;

        first.declare(low_mask(40), '{16, 8, 8, 8}, bases_from(40'h90_0000_0000, 40'h1_0000),
                      sizes_all(32'h8000), '{64, 32, 32, 48});
        first.open();
        first.draw(TRIANGLE_STRIP, 1);
        first.stream(200);
        first.close();

        // the registers are zero after reset, so this capture declares nothing
        second.query(COUNTER_STATUS);
        second.query(COUNTER_GENERATED);
        second.open();
        void'(second.new_vertex());
        second.close();
        second.topo[second.topo.size() - 1].need_vertices = 1;
        second.query(COUNTER_STATUS);
        second.declare(low_mask(16), '{4, 4, 4, 4}, bases_from(40'h91_0000_0000, 40'h1_0000),
                       sizes_all(32'h8000), '{16, 16, 16, 16});
        second.open();
        second.batch(1);
        second.draw(TRIANGLE_STRIP, 3);
        second.stream(40);
        second.query(COUNTER_SKIPPED);
        second.close();

        third.declare(low_mask(12), '{0, 12, 0, 0}, bases_from(40'h92_0000_0000, 40'h1_0000),
                      sizes_all(32'h8000), '{0, 48, 0, 0});
        third.open();
        third.draw(TRIANGLE_LIST, 4);
        third.stream(30, 0, 0, 6, 3);
        third.close();

        l2.w_percent = 70;
        l2.latency_low = 20;
        l2.latency_high = 40;
        cycle_limit = 9000;
        apply_reset(first, 8);

        while (!(tiler_agent.beat_next > 0 && model.bursts.size() > 0 && model.bursts[0].beats_done > 0
                 && model.busy_axi() && model.outstanding[0] + model.outstanding[1] > 0)) begin
            wait_cycles(1);
            if (++waited > 4000)
                fail("reset: never mid-vertex, mid-burst and with responses outstanding at once");
        end
        $display("INFO reset at cycle %0d: beat %0d of a vertex, beat %0d of a burst, %0d responses outstanding",
                 cycle, tiler_agent.beat_next, model.bursts[0].beats_done,
                 model.outstanding[0] + model.outstanding[1] + model.outstanding[2] + model.outstanding[3]);
        apply_reset(second, 6);

        wait_capture(3);
        waited = 0;
        while (!(model.end_pending && model.busy_axi())) begin
            wait_cycles(1);
            if (++waited > 4000)
                fail("reset: the end never drained with responses outstanding");
        end
        $display("INFO reset at cycle %0d while an end drains", cycle);
        apply_reset(third, 5);
        wait_done();
    endtask

    // The ports' view of the latency from a primitive's last index to its
    // first queue write. Each point fills one queue entry and is followed at
    // once by an end, whose flush sends the entry on through the pending entry,
    // a bank write and the AW register. At least three edges therefore lie
    // between the queue write and axi_awvalid, and the internal figure is at
    // most the printed one less three.
    task automatic run_latency();
        tiler_plan plan = new_plan();
        int worst_aw = 0;
        int worst_w = 0;
        int words[$];

        plan.declare(low_mask(16), '{16, 0, 0, 0}, bases_from(40'hA0_0000_0000, 40'h1_0000),
                     sizes_all(32'h8000), '{64, 0, 0, 0});
        for (int i = 0; i < 8; i++) begin
            int slot;
            plan.open();
            plan.draw(POINTS, i);
            slot = plan.new_vertex();
            plan.next_gap = 20;
            words.push_back(plan.topo.size());
            plan.index('{slot});
            plan.close();
        end

        cycle_limit = 4000;
        apply_reset(plan, 8);
        foreach (words[i]) begin
            int accepted;
            int aw_at = -1;
            int w_at = -1;
            wait_word(words[i]);
            accepted = tiler_agent.word_cycle[words[i]];
            while (aw_at < 0 || w_at < 0) begin
                wait_cycles(1);
                if (o_awvalid && aw_at < 0)
                    aw_at = cycle;
                if (o_wvalid && w_at < 0)
                    w_at = cycle;
                if (cycle - accepted > 200)
                    fail("latency: no write 200 cycles after a point and an end");
            end
            worst_aw = aw_at - accepted - 1 > worst_aw ? aw_at - accepted - 1 : worst_aw;
            worst_w = w_at - accepted - 1 > worst_w ? w_at - accepted - 1 : worst_w;
        end
        wait_done();
        $display("FIGURE latency_index_to_awvalid %0d", worst_aw);
        $display("FIGURE latency_index_to_wvalid %0d", worst_w);
        if (worst_aw - 3 > 11)
            $display("INFO the ports bound the internal latency by %0d cycles, which neither shows nor refutes 11",
                     worst_aw - 3);
    endtask

    // Queue-full stalls with no loss, and the pending-entry cases.
    task automatic run_pressure();
        tiler_plan plan = new_plan();
        int quiet = 0;
        int seen = 0;

        rate_case(plan, "rate_strip_pressure", TRIANGLE_STRIP, low_mask(16), '{4, 4, 4, 4}, '{20, 36, 128, 72},
                  40'hB0_0000_0000, 300);
        rate_case(plan, "rate_strip_stride64", TRIANGLE_STRIP, low_mask(16), '{4, 4, 4, 4}, '{64, 64, 64, 64},
                  40'hB1_0000_0000, 100);
        rate_case(plan, "rate_strip_13_1_1_1", TRIANGLE_STRIP, low_mask(16), '{13, 1, 1, 1}, '{52, 4, 4, 4},
                  40'hB2_0000_0000, 1600);
        void'(rate_cases.pop_front());

        cycle_limit = 16000;
        l2.latency_low = 2;
        l2.latency_high = 4;
        l2.w_hold = 1;
        l2.aw_hold = 1;
        apply_reset(plan, 8);

        // hold AW and W until both inbound channels have stopped
        wait_capture(1);
        while (quiet < 60) begin
            wait_cycles(1);
            quiet = inbound == seen ? quiet + 1 : 0;
            seen = inbound;
            if (cycle > 3000)
                fail("pressure: the inbound channels never stopped with W held");
        end
        $display("INFO queues full at cycle %0d, %0d words accepted", cycle, tiler_agent.words_accepted);
        l2.w_hold = 0;
        l2.aw_hold = 0;
        l2.stall_period = 5;
        l2.stall_length = 2;
        wait_capture(2);
        l2.stall_period = 0;
        wait_done();
        report_rates();
    endtask

    // Buffer 2's queue full while its write pointer stands at entry 16, so
    // that the entry about to close shares its place and number with the
    // oldest one not yet read. The first capture moves the pointer by 16
    // entries of one point each. The second one packs points of four
    // components at a stride of 48 bytes, whose entries take three dword
    // masks in turn, so the entry about to close differs from the oldest.
    task automatic run_wrap();
        tiler_plan plan = new_plan();
        int quiet = 0;
        int seen = 0;

        plan.declare(low_mask(4), '{0, 0, 4, 0}, bases_from(40'hD0_0000_0000, 40'h1_0000),
                        sizes_all(32'h8000), '{0, 0, 64, 0});
        plan.open();
        plan.draw(POINTS, 1);
        plan.stream(16);
        plan.close();

        plan.declare(low_mask(4), '{0, 0, 4, 0}, bases_from(40'hD1_0000_0000, 40'h1_0000),
                        sizes_all(32'h8000), '{0, 0, 48, 0});
        plan.open();
        plan.draw(POINTS, 2);
        plan.stream(60);
        plan.query(COUNTER_WRITTEN);
        plan.close();

        l2.latency_low = 1;
        l2.latency_high = 4;
        cycle_limit = 3000;
        apply_reset(plan, 8);

        // hold AW and W from the second begin until the inbound channels stop
        wait_capture(2);
        l2.aw_hold = 1;
        l2.w_hold = 1;
        while (quiet < 60) begin
            wait_cycles(1);
            quiet = inbound == seen ? quiet + 1 : 0;
            seen = inbound;
            if (cycle > 2000)
                fail("wrap: the inbound channels never stopped with W held");
        end
        $display("INFO queue of buffer 2 full at cycle %0d, %0d words accepted", cycle, tiler_agent.words_accepted);
        l2.aw_hold = 0;
        l2.w_hold = 0;
        wait_done();
    endtask

    // Four-state check that no control output is unknown once reset has acted.
    task automatic run_xcheck();
        tiler_plan plan = new_plan();
        plan.declare(low_mask(8), '{4, 4, 0, 0}, bases_from(40'hC0_0000_0000, 40'h1_0000),
                        sizes_all(32'h1000), '{16, 16, 0, 0});
        plan.open();
        plan.draw(TRIANGLE_STRIP, 1);
        plan.stream(20);
        plan.query(COUNTER_STATUS);
        plan.close();
        cycle_limit = 3000;
        xcheck_on = 1;
        apply_reset(plan, 8);
        wait_done();
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trace = $test$plusargs("trace");
        random = new(seed);
        model = new();
        tiler_agent = new(random);
        l2 = new(random);
        cycle_limit = 20000;
        last_progress = 0;

        case (test)
            "workload":   run_workload();
            "rates":      run_rates();
            "stalls":     run_stalls();
            "topologies": run_topologies();
            "random":     run_random();
            "overflow":   run_overflow();
            "replay":     run_replay();
            "captures":   run_captures();
            "reset":      run_reset();
            "latency":    run_latency();
            "pressure":   run_pressure();
            "wrap":       run_wrap();
            "xcheck":     run_xcheck();
            default:      fail($sformatf("unknown test %s", test));
        endcase

        if (model.failures > 0)
            fail(model.first_failure);
        $display("INFO %0d cycles, %0d dwords written, %0d primitives written", cycle, model.dwords_written,
                 model.primitive_serial);
        $display("BENCH PASS");
        $finish;
    end

endmodule
