`timescale 1ns/1ps

module tfw_ports_tb #(
    parameter int LANES = 16                          // pack lanes of the design, 8 to 16
);

    import tfw_model_pkg::*;
    import tfw_agents_pkg::*;

    // ORDERED MODEL
    // The reference model keeps one owed write per address. A begin inside a
    // capture can owe a second write to an address before the first is sent,
    // so later writes wait here and move into place, in the order of their
    // primitives, once the earlier write has been checked.
    class ordered_model extends tfw_model;
        expected_dword_t later[longint unsigned][$];

        virtual function void expect_dword(int buffer, bit [39:0] address, bit [31:0] data, bit known);
            longint unsigned key = dword_key(buffer, address);
            expected_dword_t entry;
            if (!expected.exists(key)) begin
                super.expect_dword(buffer, address, data, known);
                return;
            end
            entry.data = data;
            entry.known = known;
            entry.owner = primitive_serial;
            later[key].push_back(entry);
            owed[buffer]++;
            primitive_left[primitive_serial]++;
        endfunction

        function void promote();
            longint unsigned done[$];
            foreach (later[key]) begin
                if (expected.exists(key))
                    continue;
                expected[key] = later[key].pop_front();
                if (later[key].size() == 0)
                    done.push_back(key);
            end
            foreach (done[i])
                later.delete(done[i]);
        endfunction

        function int unwritten();
            int total = expected.size();
            foreach (later[key])
                total += later[key].size();
            return total;
        endfunction

        function void reset();
            super.reset();
            later.delete();
        endfunction
    endclass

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

    // The synthesized netlist has no parameter, so LANES is passed on only
    // where the build asks for another lane count.
`ifdef TFW_PORTS_LANES
    tfw #(
        .LANES(LANES)
    ) dut (
`else
    tfw dut (
`endif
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
    int             quiet_limit;
    random_source   random;
    ordered_model   model;
    tiler           tiler_agent;
    l2_port         l2;
    tiler_plan      next_plan;
    int             resp_percent = 100;
    bit             resp_take;
    bit             reset_request = 1;
    bit             reset_active;
    bit             rst_driven;                       // gpu_rst_n as the last edge sampled it
    int             low_edges;
    int             high_edges;
    int             end_cycle = -1000;
    int             last_progress;
    bit             finished;
    bit             trace;
    bit             lenient;                          // data errors are counted, not fatal
    int             data_errors;
    string          first_data_error;
    bit             aw_with_w;                        // AWREADY only beside WVALID
    int             ends_sent;
    int             acks_seen;
    int             word_edge[$];                     // edge of each accepted word
    int             release_edge[int];                // earliest edge of a flagged item, by flag

    // AW transfers of the current capture, kept for the burst shape checks
    typedef struct {
        int        buffer;
        bit [39:0] address;
        int        beats;
    } aw_record_t;

    bit             keep_bursts;
    aw_record_t     aw_log[$];

    // W beats taken ahead of their burst's address
    bit [511:0]     early_data[$];
    bit [63:0]      early_strobe[$];
    bit             early_last[$];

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
        $display("BENCH FAIL: test %s cycle %0d: %s", test, cycle, message);
        $finish;
    endfunction

    function automatic void take_model_failure();
        if (model.failures == 0)
            return;
        if (!lenient) begin
            fail(model.first_failure);
            return;
        end
        data_errors++;
        if (data_errors == 1)
            first_data_error = model.first_failure;
        if (data_errors <= 20)
            $display("NOTE cycle %0d: %s", cycle, model.first_failure);
        model.failures = 0;
    endfunction

    function automatic string port_state();
        return $sformatf("%0d of %0d ends acknowledged, topo_ready %0d, vary_ready %0d, axi_awvalid %0d, axi_wvalid %0d, %0d bursts open, %0d dwords unwritten",
                         acks_seen, ends_sent, o_topo_ready, o_vary_ready, o_awvalid, o_wvalid, model.bursts.size(),
                         model.unwritten());
    endfunction

    // RATES
    typedef struct {
        string name;
        int    capture;
        int    primitives;
        int    period;
        real   goal;
        bit    strict;                                    // the pack's goal for a triangle, no allowance
    } rate_case_t;

    rate_case_t rate_cases[$];
    string      rate_misses[$];
    real        rate_figures[$];                          // measured, in the order of rate_cases

    // Cycle at which primitive `index` of a capture and every earlier one are
    // in L2.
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

    // Cycles a primitive over whole burst periods from primitive N/5, ending
    // by primitive 4N/5.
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

    function automatic int burst_period(int corners, int counts[4], int strides[4]);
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

    function automatic void report_rates();
        foreach (rate_cases[i]) begin
            real measured = rate(rate_cases[i].capture, rate_cases[i].primitives, rate_cases[i].period);
            real goal = rate_cases[i].goal;
            bit strict = rate_cases[i].strict;
            real limit = strict ? goal : goal * 1.02;
            string rule = strict ? "any figure above the pack's goal" : "a figure more than 2% above the goal";
            rate_figures.push_back(measured);
            $display("FIGURE %s %0.3f %0.3f at %0d lanes, where %s is a miss", rate_cases[i].name, measured, goal,
                     LANES, rule);
            if (measured > limit)
                rate_misses.push_back($sformatf("%s %0.3f against %0.3f (%s)", rate_cases[i].name, measured, goal,
                                                strict ? "above the pack's goal" : "more than 2% above"));
        end
        summarize_rates();
        if (rate_misses.size() > 0) begin
            string joined = rate_misses[0];
            for (int i = 1; i < rate_misses.size(); i++)
                joined = {joined, "; ", rate_misses[i]};
            fail($sformatf("%0d of %0d rates miss at %0d lanes: %s", rate_misses.size(), rate_cases.size(), LANES,
                           joined));
        end
    endfunction

    // The count above the goal and the worst figure against its goal, for a
    // run of many captures whose FIGURE lines are too many to read.
    function automatic void summarize_rates();
        int above = 0;
        int worst = 0;
        real worst_ratio = 0.0;
        foreach (rate_cases[i]) begin
            real ratio = rate_figures[i] / rate_cases[i].goal;
            if (rate_figures[i] > rate_cases[i].goal)
                above++;
            if (ratio > worst_ratio) begin
                worst_ratio = ratio;
                worst = i;
            end
        end
        if (rate_cases.size() == 0)
            return;
        $display("SUMMARY %0d of %0d rates above the goal, %0d misses, worst %s %0.3f against %0.3f at %0d lanes",
                 above, rate_cases.size(), rate_misses.size(), rate_cases[worst].name, rate_figures[worst],
                 rate_cases[worst].goal, LANES);
    endfunction

    // CYCLE STEP
    // The outputs are sampled in the middle of the cycle, the sources choose
    // their inputs, and the transfers of the coming edge follow from both,
    // because no port of the block is combinational.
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
        if (!rst_driven && low_edges >= 1 && (o_awvalid || o_wvalid))
            fail($sformatf("axi_awvalid %0d and axi_wvalid %0d after edge %0d of the reset, where edge 1 is the first that samples gpu_rst_n low",
                           o_awvalid, o_wvalid, low_edges));
        if (!rst_driven && low_edges >= 2 && any)
            fail($sformatf("a valid or ready output is high %0d edges into reset", low_edges));
        if (rst_driven && high_edges <= 2 && reset_active && any)
            fail($sformatf("a valid or ready output is high %0d edges after reset was released", high_edges));
        if (!rst_driven || high_edges <= 2)
            return;

        // held transfers
        if (held_resp && (!o_resp_valid || o_resp_data != held_resp_data))
            fail("resp_valid fell or resp_data changed before resp_ready");
        if (held_aw && (!o_awvalid || o_aw != held_aw_payload))
            fail("axi_awvalid fell or the AW payload changed before axi_awready");
        if (held_w && (!o_wvalid || o_w != held_w_payload))
            fail("axi_wvalid fell or the W payload changed before axi_wready");

        if (o_vary_ready && !model.capture_open && cycle >= end_cycle + 3)
            fail("vary_ready is high outside a capture");
        if (o_resp_valid && !held_resp)
            model.resp_offer();
    endfunction

    function automatic void choose_inputs();
        resp_take = reset_request || random.chance(resp_percent);
        if (reset_request) begin
            tiler_agent.offer_junk();
            l2.offer_junk();
            l2.awready = l2.awready && !l2.aw_hold;
            l2.wready = l2.wready && !l2.w_hold;
            return;
        end
        foreach (release_edge[flag])
            if (cycle + 1 >= release_edge[flag])
                tiler_agent.flag[flag] = 1;
        tiler_agent.decide(cycle);
        l2.decide(cycle);
        if (aw_with_w)
            l2.awready = o_wvalid || early_data.size() > 0;
    endfunction

    function automatic void w_beat(bit [511:0] data, bit [63:0] strobe, bit last);
        void'(model.w_transfer(cycle, data, strobe, last));
        model.promote();
        l2.w_fired(cycle);
    endfunction

    function automatic void transfers();
        bit fire_vary = tiler_agent.vary_valid && o_vary_ready;
        bit fire_topo = tiler_agent.topo_valid && o_topo_ready;
        bit fire_resp = o_resp_valid && resp_ready;
        bit fire_aw = o_awvalid && l2.awready;
        bit fire_w = o_wvalid && l2.wready;
        bit fire_b = l2.bvalid && o_bready;
        int edge_number = cycle + 1;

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

        if (trace && fire_topo)
            $display("TRACE edge %0d topo 0x%016h", edge_number, tiler_agent.topo_data);
        if (trace && fire_vary)
            $display("TRACE edge %0d vary slot %0d last %0d", edge_number, tiler_agent.vary_slot, tiler_agent.vary_last);
        if (trace && fire_aw)
            $display("TRACE edge %0d aw 0x%010h len %0d id %0d", edge_number, axi_awaddr, axi_awlen, axi_awid);
        if (trace && fire_w)
            $display("TRACE edge %0d w strobe 0x%016h last %0d buffer %0d", edge_number, axi_wstrb, axi_wlast,
                     model.bursts.size() > 0 ? model.bursts[0].buffer : -1);
        if (trace && fire_resp)
            $display("TRACE edge %0d resp 0x%016h", edge_number, o_resp_data);
        if (fire_topo) begin
            model.topo_word(cycle, tiler_agent.topo_data);
            if (tiler_agent.topo_data[63:60] == WORD_END) begin
                end_cycle = cycle;
                ends_sent++;
            end
            word_edge.push_back(edge_number);
            tiler_agent.topo_fired(cycle);
        end
        if (fire_vary) begin
            model.vary_beat(cycle, tiler_agent.vary_slot, tiler_agent.vary_data, tiler_agent.vary_last);
            tiler_agent.vary_fired(cycle);
        end
        if (fire_aw) begin
            if (int'(axi_awaddr[9:6]) + int'(axi_awlen) > 15)
                fail($sformatf("burst of buffer %0d at 0x%010h with %0d beats runs past the end of its aligned kilobyte",
                               axi_awid, axi_awaddr, int'(axi_awlen) + 1));
            if (keep_bursts)
                aw_log.push_back('{int'(axi_awid), axi_awaddr, int'(axi_awlen) + 1});
            model.aw_transfer(cycle, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache,
                              axi_awprot);
            l2.aw_fired(axi_awid, axi_awlen);
            while (early_data.size() > 0 && model.bursts.size() > 0)
                w_beat(early_data.pop_front(), early_strobe.pop_front(), early_last.pop_front());
        end
        if (fire_w) begin
            if (model.bursts.size() == 0 || early_data.size() > 0) begin
                early_data.push_back(axi_wdata);
                early_strobe.push_back(axi_wstrb);
                early_last.push_back(axi_wlast);
                if (early_data.size() > 64)
                    fail("more than 64 W beats ahead of their addresses");
            end else
                w_beat(axi_wdata, axi_wstrb, axi_wlast);
        end
        if (fire_b) begin
            model.b_transfer(cycle, l2.bid, l2.bresp);
            l2.b_fired();
        end
        if (fire_resp) begin
            if (model.resp_transfer(cycle, o_resp_data)) begin
                tiler_agent.acks++;
                acks_seen++;
            end
        end
        take_model_failure();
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
        check_outputs();

        if (reset_request && !reset_active) begin
            reset_active = 1;
            model.reset();
            l2.reset();
            tiler_agent.load(null, cycle);
            early_data.delete();
            early_strobe.delete();
            early_last.delete();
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

        if (design_errors() > 0)
            fail("an assertion of the design failed, as the %Error line above says");
        if (cycle > cycle_limit)
            fail($sformatf("watchdog: run longer than %0d cycles; %s", cycle_limit, port_state()));
        if (cycle - last_progress > quiet_limit)
            fail($sformatf("watchdog: no transfer on any channel for %0d cycles; %s", quiet_limit, port_state()));
    endfunction

    always @(negedge gpu_clk)
        if (!finished)
            step();

    // A failed assertion would stop the simulator before the verdict line, so
    // the run raises the simulator's error limit and fails on the count.
    function automatic int design_errors();
`ifdef VERILATOR
        return $c32("Verilated::threadContextp()->errorCount()");
`else
        return 0;
`endif
    endfunction

    initial begin
`ifdef VERILATOR
        $c("Verilated::threadContextp()->errorLimit(1000);");
`endif
    end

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

    // Every word and vertex sent, every end acknowledged, every write checked.
    task automatic wait_done();
        int quiet = 0;
        while (!(tiler_agent.done() && model.responses_due() == 0 && !model.busy_axi()
                 && (lenient || model.unwritten() == 0)))
            wait_cycles(1);
        while (quiet < 40) begin
            wait_cycles(1);
            quiet++;
            if (o_resp_valid || o_awvalid || o_wvalid)
                fail("an output is valid after the last expected transfer");
        end
        if (data_errors > 0)
            fail($sformatf("%0d data errors, the first: %s", data_errors, first_data_error));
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

    // A begin, after which every new vertex waits for the begin's transfer,
    // because a capture names only vertices sent after its begin.
    function automatic int open_capture(tiler_plan plan);
        int begin_word;
        plan.open();
        begin_word = plan.topo.size() - 1;
        foreach (plan.last_word[s])
            plan.last_word[s] = begin_word;
        return begin_word;
    endfunction

    function automatic void close_capture(tiler_plan plan);
        plan.close();
        if (plan.vary.size() > 0)
            plan.topo[plan.topo.size() - 1].need_vertices = plan.vary.size();
    endfunction

    // BEGIN INSIDE A CAPTURE
    // The input of the fault report. Edges are counted from the first of the
    // run, which samples the reset, and each item is taken no earlier than
    // its edge in the report.
    task automatic run_begin_inside();
        tiler_plan plan = new(random);
        int word_edges[20] = '{138, 139, 140, 141, 142, 143, 144, 145, 146, 147, 148, 149, 150, 151, 152, 153, 181,
                               182, 186, 192};
        int vertex_edges[4] = '{177, 178, 179, 184};

        plan.declare(low_mask(5), '{5, 0, 0, 0}, '{40'h1_0000_A000, 0, 0, 0}, '{32'h0100_0000, 0, 0, 0},
                     '{20, 0, 0, 0});
        void'(open_capture(plan));
        for (int s = 0; s < 3; s++)
            void'(plan.new_vertex(s));
        plan.index('{0, 1, 2});
        void'(open_capture(plan));
        void'(plan.new_vertex(0));
        plan.index('{0});
        close_capture(plan);
        foreach (word_edges[i]) begin
            plan.topo[i].flag = 1000 + i;
            release_edge[1000 + i] = word_edges[i];
        end
        foreach (vertex_edges[i]) begin
            plan.vary[i].flag = 2000 + i;
            release_edge[2000 + i] = vertex_edges[i];
        end
        trace = 1;
        cycle_limit = 3000;
        apply_reset(plan, 6);
        wait_done();
    endtask

    task automatic run_begin_inside_stride(int stride, int old_points);
        tiler_plan plan = new(random);
        plan.declare(low_mask(4), '{4, 0, 0, 0}, bases_from(40'h2_0000_0000, 40'h10_0000), sizes_all(32'h8_0000),
                     '{stride, 0, 0, 0});
        void'(open_capture(plan));
        plan.stream(old_points);
        void'(open_capture(plan));
        plan.stream(2);
        close_capture(plan);
        trace = 1;
        cycle_limit = 3000;
        apply_reset(plan, 8);
        wait_done();
    endtask

    // The captures after one begin inside a capture are checked alone: the
    // first pair's writes are not awaited, and what the next capture writes
    // must be its own.
    task automatic run_begin_inside_stale();
        tiler_plan plan = new(random);

        plan.declare(low_mask(10), '{5, 5, 0, 0}, '{40'h1_0000_A000, 40'h1_1000_0000, 0, 0}, sizes_all(32'h0100_0000),
                     '{20, 20, 0, 0});
        void'(open_capture(plan));
        plan.stream(2);
        void'(open_capture(plan));
        close_capture(plan);

        plan.declare(low_mask(8), '{5, 3, 0, 0}, '{40'h3_0000_0000, 40'h3_0010_0000, 0, 0}, sizes_all(32'h10_0000),
                     '{20, 280, 0, 0});
        void'(open_capture(plan));
        plan.stream(6);
        close_capture(plan);

        trace = 1;
        cycle_limit = 3000;
        lenient = 1;
        apply_reset(plan, 8);
        while (acks_seen < 1)
            wait_cycles(1);
        if (data_errors > 0)
            $display("INFO %0d data errors in the pair with a begin inside, not judged here: %s", data_errors,
                     first_data_error);
        model.expected.delete();
        model.later.delete();
        foreach (model.owed[b])
            model.owed[b] = 0;
        data_errors = 0;
        lenient = 0;
        wait_done();
    endtask

    // Begins inside captures among random declarations, topologies and
    // readies. Data errors are counted, and every end must be acknowledged.
    task automatic run_begin_inside_random();
        tiler_plan plan = new(random);
        for (int capture = 0; capture < 5; capture++) begin
            bit [63:0] mask = 0;
            counts_t counts = '{0, 0, 0, 0};
            int strides[4] = '{0, 0, 0, 0};
            bases_t bases;
            int n = random.between(4, 24);
            while ($countones(mask) < n)
                mask[random.below(32)] = 1;
            for (int c = 0; c < n; c++)
                counts[random.below(4)]++;
            for (int b = 0; b < 4; b++) begin
                if (counts[b] > 0)
                    strides[b] = 4 * counts[b] + (random.chance(50) ? 4 * random.below(20) : 0);
                bases[b] = 40'h4_0000_0000 + 40'h100_0000 * capture + 40'h10_0000 * b + 40'hF00;
            end
            plan.declare(mask, counts, bases, sizes_all(32'h4_0000), strides);
            void'(open_capture(plan));
            plan.draw(random.below(6), capture);
            plan.stream(random.between(40, 120), 15, 5, 8, 1);
            if (capture != 2) begin
                void'(open_capture(plan));
                plan.draw(random.below(6), capture + 16);
                plan.stream(random.between(40, 120), 15, 5, 8, 1);
            end
            close_capture(plan);
        end
        tiler_agent.vary_percent = 60;
        tiler_agent.topo_percent = 60;
        resp_percent = 60;
        l2.aw_percent = 60;
        l2.w_percent = 60;
        l2.latency_low = 1;
        l2.latency_high = 10;
        lenient = 1;
        cycle_limit = 30000;
        apply_reset(plan, 8);
        wait_done();
    endtask

    // AW TAKEN WITH W
    task automatic run_aw_with_w();
        tiler_plan plan = new(random);
        plan.declare(low_mask(16), '{4, 4, 4, 4}, bases_from(40'h5_0000_0000, 40'h10_0000), sizes_all(32'h1_0000),
                     '{16, 16, 16, 16});
        void'(open_capture(plan));
        plan.stream(16);
        close_capture(plan);
        aw_with_w = 1;
        l2.latency_low = 1;
        l2.latency_high = 1;
        cycle_limit = 3000;
        apply_reset(plan, 8);
        wait_done();
    endtask

    // RATE CAPTURES
    // Page-aligned bases 16 MB apart, every buffer 16 MB, and the capture
    // measured on its own. The goal is the slower of the pack at LANES and
    // channel_goal, the cycles that the varying port and W need.
    function automatic void rate_case(tiler_plan plan, string name, int topology, int components, counts_t counts,
                                      int strides[4], bit [39:0] base, int primitives, real channel_goal,
                                      int reuse_percent = 0);
        rate_case_t entry;
        int corners = topology == POINTS ? 1 : topology <= LINE_STRIP ? 2 : 3;
        bit list = topology == LINE_LIST || topology == TRIANGLE_LIST;
        int references = topology == POINTS ? primitives : list ? corners * primitives : primitives + corners - 1;
        int pack_goal = (corners * components + LANES - 1) / LANES;
        plan.declare(low_mask(components), counts, bases_from(base, 40'h100_0000), sizes_all(32'h0100_0000),
                     strides);
        void'(open_capture(plan));
        plan.draw(topology, rate_cases.size());
        plan.stream(references, reuse_percent);
        close_capture(plan);
        entry.name = name;
        entry.capture = rate_cases.size() + 1;
        entry.primitives = primitives;
        entry.period = burst_period(corners, counts, strides);
        entry.goal = channel_goal > pack_goal ? channel_goal : pack_goal;
        entry.strict = corners == 3 && entry.goal == pack_goal;
        rate_cases.push_back(entry);
    endfunction

    // Buffers of one component beside a wide one.
    task automatic run_rates_split();
        tiler_plan plan = new(random);
        rate_case(plan, "strip_13_1_1_1", TRIANGLE_STRIP, 16, '{13, 1, 1, 1}, '{52, 4, 4, 4}, 40'h10_0000_0000,
                  2600, 3.0);
        rate_case(plan, "strip_1_1_1_13", TRIANGLE_STRIP, 16, '{1, 1, 1, 13}, '{4, 4, 4, 52}, 40'h11_0000_0000,
                  2600, 3.0);
        rate_case(plan, "strip_14_1_1_0", TRIANGLE_STRIP, 16, '{14, 1, 1, 0}, '{56, 4, 4, 0}, 40'h12_0000_0000,
                  2600, 3.0);
        rate_case(plan, "strip_15_1_0_0", TRIANGLE_STRIP, 16, '{15, 1, 0, 0}, '{60, 4, 0, 0}, 40'h13_0000_0000,
                  2600, 3.0);
        rate_case(plan, "line_strip_13_1_1_1", LINE_STRIP, 16, '{13, 1, 1, 1}, '{52, 4, 4, 4}, 40'h14_0000_0000,
                  700, 2.0);
        l2.latency_low = 2;
        l2.latency_high = 2;
        cycle_limit = 60000 * 16 / LANES;
        apply_reset(plan, 8);
        wait_done();
        report_rates();
    endtask

    // Triangle strips of 16 components over the buffers at packed strides,
    // each response 2 cycles after its last beat. A run holds at most 16,384
    // primitives, because primitive IDs wrap there and the rest of the batch
    // would be skipped as replayed.
    task automatic run_rates_strips(counts_t splits[$], bit [39:0] base, int primitives = 2600,
                                    int cycles_each = 10000);
        tiler_plan plan = new(random);
        foreach (splits[i]) begin
            int strides[4];
            for (int b = 0; b < 4; b++)
                strides[b] = 4 * splits[i][b];
            rate_case(plan, $sformatf("strip_%0d_%0d_%0d_%0d", splits[i][0], splits[i][1], splits[i][2], splits[i][3]),
                      TRIANGLE_STRIP, 16, splits[i], strides, base, primitives, 3.0);
            base += 40'h1_0000_0000;
        end
        l2.latency_low = 2;
        l2.latency_high = 2;
        cycle_limit = cycles_each * splits.size() * 16 / LANES;
        apply_reset(plan, 8);
        wait_done();
        report_rates();
    endtask

    task automatic run_rates_split_uneven();
        counts_t splits[$] = '{'{10, 2, 2, 2}, '{12, 2, 1, 1}, '{7, 3, 3, 3}, '{12, 4, 0, 0}};
        run_rates_strips(splits, 40'h40_0000_0000);
    endtask

    task automatic run_rates_split_even();
        counts_t splits[$] = '{'{16, 0, 0, 0}, '{8, 8, 0, 0}, '{4, 4, 4, 4}};
        run_rates_strips(splits, 40'h50_0000_0000);
    endtask

    // A wide buffer that closes an entry in most steps beside narrow ones that
    // close one now and then. The queue's bank arbiter must let the wide one
    // go first whenever it has a second entry coming, or the pack stalls.
    task automatic run_rates_crowded();
        counts_t splits[$] = '{'{13, 1, 1, 1}, '{1, 1, 1, 13}, '{12, 2, 1, 1}};
        run_rates_strips(splits, 40'h60_0000_0000, 1000, 4000);
    endtask

    // A block or more for every vertex, each response on the cycle after the
    // last beat.
    task automatic run_rates_blocks();
        tiler_plan plan = new(random);
        int strides[2] = '{128, 256};
        int sizes[3] = '{1, 4, 8};
        bit [39:0] base = 40'h20_0000_0000;
        foreach (strides[i]) begin
            rate_case(plan, $sformatf("strip_n16_stride%0d", strides[i]), TRIANGLE_STRIP, 16, '{16, 0, 0, 0},
                      '{strides[i], 0, 0, 0}, base, 200, 3.0);
            base += 40'h1_0000_0000;
            foreach (sizes[j]) begin
                rate_case(plan, $sformatf("points_n%0d_stride%0d", sizes[j], strides[i]), POINTS, sizes[j],
                          '{sizes[j], 0, 0, 0}, '{strides[i], 0, 0, 0}, base, 200, 1.0);
                base += 40'h1_0000_0000;
            end
        end
        l2.latency_low = 1;
        l2.latency_high = 1;
        cycle_limit = 20000 * 16 / LANES;
        apply_reset(plan, 8);
        wait_done();
        report_rates();
    endtask

    // Strides whose gaps are not whole blocks, where W writes every block
    // that the vertices touch (3 s / 64 a triangle).
    task automatic run_rates_gaps();
        tiler_plan plan = new(random);
        int strides[3] = '{68, 96, 124};
        bit [39:0] base = 40'h30_0000_0000;
        foreach (strides[i]) begin
            rate_case(plan, $sformatf("strip_n16_stride%0d", strides[i]), TRIANGLE_STRIP, 16, '{16, 0, 0, 0},
                      '{strides[i], 0, 0, 0}, base, 1200, 3.0 * strides[i] / 64.0);
            base += 40'h1_0000_0000;
        end
        rate_case(plan, "points_n16_stride100", POINTS, 16, '{16, 0, 0, 0}, '{100, 0, 0, 0}, base, 1200, 2.0);
        l2.latency_low = 1;
        l2.latency_high = 1;
        cycle_limit = 40000 * 16 / LANES;
        apply_reset(plan, 8);
        wait_done();
        report_rates();
    endtask

    // SPLIT SWEEPS
    // Triangle captures of n components at packed strides, held to the pack's
    // goal of ceil(3n/LANES) cycles a triangle, which the specification's rate
    // table gives for every split of the n components over the four buffers.
    // Strips of 16 components take every split, and the other sweeps a fixed
    // spread: the corner splits, the splits named below, and compositions
    // drawn from three sorted cut points in 0..n with a seed of n. A buffer
    // drawn for each component gives mostly even splits, which pass. A sweep
    // is cut into parts of SPLITS_PER_PART captures, each a run of its own
    // (+part=K), so that the parts can run side by side.
    //
    // Each length is the shortest found at which every split that misses on
    // the RTL of 4493bec reads the figure of a run of 2,600 triangles. At 16
    // components the misses agree from 464 triangles, and at 512 all 969
    // splits do. Of the wider splits, 4, 3, 23, 2 at 32 components reads 5.945
    // at 512 triangles, 6.203 at 768, and 6.012 at 900 and at 2,600, and the
    // other misses agree from 512 on. On the current RTL every split reads its
    // goal at these lengths and at 2,600 triangles.
    localparam int SWEEP_PRIMITIVES      = 512;
    localparam int WIDE_SWEEP_PRIMITIVES = 900;           // 32 components and more
    localparam int SPLITS_PER_PART       = 25;
    localparam int SWEEP_DRAWS           = 40;            // random compositions of a spread
    localparam int LIST_REUSE            = 70;            // percent of list indices to a vertex in the window

    typedef counts_t splits_t[$];

    function automatic splits_t every_split(int components);
        splits_t splits;
        for (int a = 0; a <= components; a++)
            for (int b = 0; a + b <= components; b++)
                for (int c = 0; a + b + c <= components; c++)
                    splits.push_back('{a, b, c, components - a - b - c});
        return splits;
    endfunction

    function automatic splits_t spread_of_splits(int components, splits_t named);
        splits_t splits;
        random_source draws = new(components);

        // corners
        for (int b = 0; b < 4; b++) begin
            counts_t whole = '{0, 0, 0, 0};
            counts_t single = '{1, 1, 1, 1};
            whole[b] = components;
            single[b] = components - 3;
            splits.push_back(whole);
            splits.push_back(single);
        end

        foreach (named[i])
            splits.push_back(named[i]);

        // compositions from three cut points
        for (int i = 0; i < SWEEP_DRAWS; i++) begin
            int cut[3];
            foreach (cut[k])
                cut[k] = draws.below(components + 1);
            cut.sort();
            splits.push_back('{cut[0], cut[1] - cut[0], cut[2] - cut[1], components - cut[2]});
        end
        return splits;
    endfunction

    task automatic run_split_sweep(string shape, int topology, int components, splits_t splits);
        bit [39:0] base = 40'h40_0000_0000;
        int parts = (splits.size() + SPLITS_PER_PART - 1) / SPLITS_PER_PART;
        int part = -1;
        int first;
        int last;
        int pack_goal = (3 * components + LANES - 1) / LANES;
        int primitives = components > 16 ? WIDE_SWEEP_PRIMITIVES : SWEEP_PRIMITIVES;

        void'($value$plusargs("part=%d", part));
        if (part < 0 || part >= parts) begin
            fail($sformatf("bench: +part=%0d is outside parts 0 to %0d", part, parts - 1));
            return;
        end
        first = part * SPLITS_PER_PART;
        last = first + SPLITS_PER_PART < splits.size() ? first + SPLITS_PER_PART - 1 : splits.size() - 1;
        $display("INFO part %0d of %0d parts, splits %0d to %0d of %0d, %0d triangles each", part, parts, first,
                 last, splits.size(), primitives);

        l2.latency_low = 2;
        l2.latency_high = 2;
        cycle_limit = (last - first + 1) * (2 * primitives * pack_goal + 2000);

        // Each capture starts from a reset. Back to back, a capture starts
        // from the queue and burst state that the one before left, and the
        // same split then reads different figures in different places.
        for (int i = first; i <= last; i++) begin
            tiler_plan plan = new(random);
            int strides[4];
            for (int b = 0; b < 4; b++)
                strides[b] = 4 * splits[i][b];
            rate_case(plan, $sformatf("%s_%0d_%0d_%0d_%0d", shape, splits[i][0], splits[i][1], splits[i][2],
                                      splits[i][3]),
                      topology, components, splits[i], strides, base, primitives, 3.0,
                      topology == TRIANGLE_LIST ? LIST_REUSE : 0);
            base += 40'h1_0000_0000;
            apply_reset(plan, 8);
            wait_done();
        end
        report_rates();
    endtask

    // Uneven splits that read above the goal on the RTL of 4493bec in strips
    // run back to back. From a reset, 2, 0, 8, 6 and 2, 3, 11, 0 and
    // 13, 1, 2, 0 read 3.000 there.
    function automatic splits_t named_splits(int components);
        splits_t named;
        case (components)
            16: named = '{'{3, 2, 1, 10}, '{2, 0, 8, 6}, '{12, 1, 2, 1}, '{13, 1, 2, 0}, '{2, 3, 11, 0}};
            32: named = '{'{9, 1, 1, 21}};
            48: named = '{'{2, 40, 4, 2}, '{44, 4, 0, 0}};
            64: named = '{'{4, 19, 6, 35}};
            default: named = {};
        endcase
        return named;
    endfunction

    // BURST SHAPES
    // A buffer that fills a kilobyte within 24 cycles sends whole kilobytes.
    // At 16 lanes a strip of 16 components takes a triangle every 3 cycles,
    // which is 64 bytes a cycle over the four buffers at packed strides, so a
    // buffer of 11 components or more gathers a kilobyte in at most 23.3
    // cycles. Between primitive N/5 and primitive 4N/5 of a capture, clear of
    // its start and its end, every burst of that buffer must be one aligned
    // kilobyte of 16 beats. At 8 lanes a triangle takes 6 cycles and no
    // buffer fills a kilobyte in time, so the case runs at 16 lanes only.
    localparam int SHAPE_PRIMITIVES = 600;
    localparam int SHAPE_WIDE       = 11;                 // components of a buffer that sends whole kilobytes

    task automatic run_burst_shapes();
        counts_t splits[$] = '{'{16, 0, 0, 0}, '{0, 16, 0, 0}, '{0, 0, 16, 0}, '{0, 0, 0, 16}, '{1, 13, 1, 1},
                               '{3, 11, 2, 0}};
        bit [39:0] base = 40'h70_0000_0000;

        if (LANES != 16) begin
            fail($sformatf("bench: burst_shapes needs 16 lanes, where a triangle takes 3 cycles, not %0d", LANES));
            return;
        end
        l2.latency_low = 2;
        l2.latency_high = 2;
        keep_bursts = 1;

        foreach (splits[i]) begin
            tiler_plan plan = new(random);
            bases_t bases = bases_from(base, 40'h100_0000);
            int strides[4];
            int wide = -1;
            string name = $sformatf("strip_%0d_%0d_%0d_%0d", splits[i][0], splits[i][1], splits[i][2],
                                    splits[i][3]);
            for (int b = 0; b < 4; b++) begin
                strides[b] = 4 * splits[i][b];
                if (splits[i][b] >= SHAPE_WIDE)
                    wide = b;
            end
            plan.declare(low_mask(16), splits[i], bases, sizes_all(32'h0100_0000), strides);
            void'(open_capture(plan));
            plan.draw(TRIANGLE_STRIP, i);
            plan.stream(SHAPE_PRIMITIVES + 2);
            close_capture(plan);

            aw_log.delete();
            cycle_limit = cycle + 6 * SHAPE_PRIMITIVES + 2000;
            apply_reset(plan, 8);
            wait_done();
            check_whole_kilobytes(name, wide, bases[wide], 3 * strides[wide]);
            base += 40'h1_0000_0000;
        end
    endtask

    // Every burst of the buffer in the kilobytes that lie wholly within the
    // blocks of primitives N/5 to 4N/5.
    function automatic void check_whole_kilobytes(string name, int buffer, bit [39:0] base, int primitive_bytes);
        longint first = (longint'(primitive_bytes) * (SHAPE_PRIMITIVES / 5) + 1023) / 1024;
        longint last = longint'(primitive_bytes) * (4 * SHAPE_PRIMITIVES / 5) / 1024 - 1;
        int whole = 0;

        foreach (aw_log[i]) begin
            longint kilobyte = (longint'(aw_log[i].address) - longint'(base)) / 1024;
            if (aw_log[i].buffer != buffer || kilobyte < first || kilobyte > last)
                continue;
            if (aw_log[i].address[9:6] != 0 || aw_log[i].beats != 16) begin
                fail($sformatf("%s: buffer %0d sent a burst of %0d beats at 0x%010h in kilobyte %0d, where kilobytes %0d to %0d must go as whole bursts of 16 beats",
                               name, buffer, aw_log[i].beats, aw_log[i].address, kilobyte, first, last));
                return;
            end
            whole++;
        end
        if (whole != last - first + 1) begin
            fail($sformatf("%s: buffer %0d sent %0d whole kilobytes of the %0d from kilobyte %0d to %0d", name,
                           buffer, whole, last - first + 1, first, last));
            return;
        end
        $display("INFO %s: buffer %0d sent kilobytes %0d to %0d as %0d whole bursts", name, buffer, first, last,
                 whole);
    endfunction

    // FULL QUEUE AT ITS WRAP
    // Buffer 2's queue full while its write pointer stands at entry 16, so
    // that the held step closes the entry of the same place and number as the
    // oldest one not yet read. The first capture moves the pointer by one
    // entry a point. The second packs points of four components at a stride
    // of 48 bytes, whose entries take the masks F00F, 0F00 and 00F0 in turn,
    // and fills the queue with AW and W held. The entries that the write-out
    // takes ahead of a held W move the pointer at the full queue, so each
    // round starts from reset with one point fewer in the first capture.
    task automatic run_full_queue_wrap();
        for (int points = 16; points >= 1; points--) begin
            tiler_plan plan = new(random);
            int begin_word;
            plan.declare(low_mask(4), '{0, 0, 4, 0}, bases_from(40'hA0_0000_0000, 40'h1_0000), sizes_all(32'h8000),
                         '{0, 0, 64, 0});
            void'(open_capture(plan));
            plan.draw(POINTS, 1);
            plan.stream(points);
            close_capture(plan);
            plan.declare(low_mask(4), '{0, 0, 4, 0}, bases_from(40'hA1_0000_0000, 40'h1_0000), sizes_all(32'h8000),
                         '{0, 0, 48, 0});
            begin_word = open_capture(plan);
            plan.draw(POINTS, 2);
            plan.stream(60);
            plan.query(COUNTER_WRITTEN);
            close_capture(plan);
            l2.latency_low = 1;
            l2.latency_high = 4;
            cycle_limit = cycle + 3000;
            apply_reset(plan, 8);

            // hold AW and W from the second begin until every channel stops
            wait_word(begin_word);
            l2.aw_hold = 1;
            l2.w_hold = 1;
            while (cycle - last_progress < 60)
                wait_cycles(1);
            $display("INFO round of %0d points: every channel stopped at cycle %0d", points, cycle);
            l2.aw_hold = 0;
            l2.w_hold = 0;
            wait_done();
            word_edge.delete();
        end
    endtask

    // QUEUE BANK LEFT IDLE
    // Buffer 0 holds 14 components at a stride of 108 bytes, so that a step
    // often closes two of its entries while another buffer asks for the same
    // bank. The buffer that loses keeps both entries in its pending places and
    // the other bank stays idle for a cycle, with its write address still on
    // the last entry written there and not yet read.
    task automatic run_queue_bank_idle();
        tiler_plan plan = new(random);
        plan.declare(low_mask(33), '{14, 8, 11, 0}, bases_from(40'hB0_0000_0000, 40'h100_0000), sizes_all(32'h10_0000),
                     '{108, 44, 56, 0});
        void'(open_capture(plan));
        plan.draw(TRIANGLE_STRIP, 1);
        plan.stream(300);
        close_capture(plan);
        l2.latency_low = 1;
        l2.latency_high = 10;
        cycle_limit = 5000;
        apply_reset(plan, 8);
        wait_done();
    endtask

    // STATUS QUERY AFTER A BEGIN
    task automatic run_query_after_begin();
        tiler_plan plan = new(random);
        int begin_word;
        plan.declare(low_mask(8), '{8, 0, 0, 0}, bases_from(40'h6_0000_0000, 40'h10_0000), sizes_all(32'h1_0000),
                     '{32, 0, 0, 0});
        void'(open_capture(plan));
        void'(plan.new_vertex(-1, 9));
        close_capture(plan);
        begin_word = open_capture(plan);
        plan.query(COUNTER_STATUS);
        plan.query(COUNTER_STATUS);
        close_capture(plan);
        cycle_limit = 2000;
        apply_reset(plan, 8);
        wait_done();
        if (word_edge[begin_word + 1] != word_edge[begin_word] + 1)
            fail($sformatf("bench: the query was taken on edge %0d, the begin on edge %0d", word_edge[begin_word + 1],
                           word_edge[begin_word]));
    endtask

    // LATENCY ASSERTION
    // A point whose index word is taken on the edge at which topo_ready falls
    // for the clear of a new batch.
    task automatic run_latency_clear();
        tiler_plan plan = new(random);
        int batch;
        int slot;
        plan.declare(low_mask(4), '{4, 0, 0, 0}, bases_from(40'h7_0000_0000, 40'h10_0000), sizes_all(32'h1_0000),
                     '{16, 0, 0, 0});
        void'(open_capture(plan));
        slot = plan.new_vertex();
        batch = plan.topo.size();
        plan.next_gap = 20;
        plan.batch(0);
        plan.topo[batch].need_vertices = 1;
        plan.next_gap = 3;
        plan.index('{slot});
        plan.query(COUNTER_WRITTEN);
        close_capture(plan);
        cycle_limit = 2000;
        apply_reset(plan, 8);
        wait_word(batch + 1);
        wait_cycles(1);
        if (word_edge[batch + 1] != word_edge[batch] + 4)
            fail($sformatf("bench: the index word was taken on edge %0d, the batch word on edge %0d",
                           word_edge[batch + 1], word_edge[batch]));
        if (o_topo_ready)
            fail("bench: topo_ready did not fall for the clear after the index word");
        wait_done();
    endtask

    // A reset on the cycle after the index word of an isolated point.
    task automatic run_latency_reset();
        tiler_plan plan = new(random);
        tiler_plan after = new(random);
        int word;
        int slot;
        plan.declare(low_mask(4), '{4, 0, 0, 0}, bases_from(40'h8_0000_0000, 40'h10_0000), sizes_all(32'h1_0000),
                     '{16, 0, 0, 0});
        void'(open_capture(plan));
        slot = plan.new_vertex();
        plan.next_gap = 20;
        word = plan.topo.size();
        plan.index('{slot});
        close_capture(plan);
        after.query(COUNTER_GENERATED);
        after.query(COUNTER_STATUS);
        cycle_limit = 2000;
        apply_reset(plan, 8);
        wait_word(word);
        apply_reset(after, 5);
        wait_done();
    endtask

    // AXI VALIDS AT RESET
    // A burst offered with AWREADY and WREADY low when gpu_rst_n falls.
    task automatic run_reset_valids();
        tiler_plan plan = new(random);
        tiler_plan after = new(random);
        int waited = 0;
        plan.declare(low_mask(16), '{16, 0, 0, 0}, bases_from(40'h9_0000_0000, 40'h10_0000), sizes_all(32'h1_0000),
                     '{128, 0, 0, 0});
        void'(open_capture(plan));
        plan.stream(64);
        close_capture(plan);
        after.query(COUNTER_STATUS);
        l2.w_hold = 1;
        cycle_limit = 2000;
        apply_reset(plan, 8);
        while (model.bursts.size() == 0)
            wait_cycles(1);
        l2.aw_hold = 1;
        while (!(o_awvalid && o_wvalid)) begin
            wait_cycles(1);
            if (++waited > 500)
                fail($sformatf("bench: AW and W never offered together with both readies low; %s", port_state()));
        end
        $display("INFO reset with a burst offered on AW and a beat on W, cycle %0d", cycle);
        apply_reset(after, 6);
        l2.w_hold = 0;
        l2.aw_hold = 0;
        wait_done();
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "begin_inside";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trace = $test$plusargs("trace");
        random = new(seed);
        model = new();
        tiler_agent = new(random);
        l2 = new(random);
        cycle_limit = 20000;
        quiet_limit = 1000;
        last_progress = 0;

        case (test)
            "begin_inside":            run_begin_inside();
            "begin_inside_stride64":   run_begin_inside_stride(64, 3);
            "begin_inside_stride128":  run_begin_inside_stride(128, 1);
            "begin_inside_stride2944": run_begin_inside_stride(2944, 5);
            "begin_inside_stale":      run_begin_inside_stale();
            "begin_inside_random":     run_begin_inside_random();
            "aw_with_w":               run_aw_with_w();
            "rates_split":             run_rates_split();
            "rates_split_uneven":      run_rates_split_uneven();
            "rates_split_even":        run_rates_split_even();
            "rates_blocks":            run_rates_blocks();
            "rates_gaps":              run_rates_gaps();
            "rates_crowded":           run_rates_crowded();
            "split_strips_16":         run_split_sweep("strip", TRIANGLE_STRIP, 16, every_split(16));
            "split_strips_32":         run_split_sweep("strip", TRIANGLE_STRIP, 32, spread_of_splits(32, named_splits(32)));
            "split_strips_48":         run_split_sweep("strip", TRIANGLE_STRIP, 48, spread_of_splits(48, named_splits(48)));
            "split_strips_64":         run_split_sweep("strip", TRIANGLE_STRIP, 64, spread_of_splits(64, named_splits(64)));
            "split_fans_16":           run_split_sweep("fan", TRIANGLE_FAN, 16, spread_of_splits(16, named_splits(16)));
            "split_lists_16":          run_split_sweep("list", TRIANGLE_LIST, 16, spread_of_splits(16, named_splits(16)));
            "burst_shapes":            run_burst_shapes();
            "full_queue_wrap":         run_full_queue_wrap();
            "queue_bank_idle":         run_queue_bank_idle();
            "query_after_begin":       run_query_after_begin();
            "latency_clear":           run_latency_clear();
            "latency_reset":           run_latency_reset();
            "reset_valids":            run_reset_valids();
            default:                   fail($sformatf("unknown test %s", test));
        endcase

        take_model_failure();
        $display("INFO %0d cycles, %0d dwords written, %0d primitives written", cycle, model.dwords_written,
                 model.primitive_serial);
        if (!finished) begin
            finished = 1;
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
