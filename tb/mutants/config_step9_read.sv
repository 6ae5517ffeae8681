module config_step9_read
    import tfw_pkg::*;
(
    input  logic         clock,
    input  logic         gpu_rst_n,
    input  logic         vary_valid,
    input  logic [255:0] vary_data,
    input  logic [4:0]   vary_slot,
    input  logic         vary_last,
    input  logic         topo_valid,
    input  logic [63:0]  topo_data,
    input  logic         resp_ready,
    input  logic         axi_awready,
    input  logic         axi_bvalid,
    input  logic [1:0]   axi_bresp,
    input  logic [1:0]   axi_bid,
    input  logic         axi_wready
);

    logic reset_unused;
    logic started_unused;

    proof_clock u_clock (.clock(clock), .reset_pin(1'b0), .reset(reset_unused), .started(started_unused));

    // BLOCK
    // The whole block is read, and the model keeps only the logic that the
    // properties reach. Register file read data is free. Scan is held off.
    logic         vary_ready;
    logic         topo_ready;
    logic         resp_valid;
    logic [63:0]  resp_data;
    logic         axi_awvalid;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic [2:0]   axi_awsize;
    logic [1:0]   axi_awburst;
    logic [1:0]   axi_awid;
    logic [3:0]   axi_awcache;
    logic [2:0]   axi_awprot;
    logic         axi_bready;
    logic         axi_wvalid;
    logic [511:0] axi_wdata;
    logic [63:0]  axi_wstrb;
    logic         axi_wlast;
    logic [15:0]  scan_out;

    tfw u_tfw (
        .gpu_clk    (clock),
        .gpu_rst_n  (gpu_rst_n),
        .scan_en    (1'b0),
        .scan_in    (16'h0000),
        .scan_out   (scan_out),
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
        .axi_bvalid (axi_bvalid),
        .axi_bresp  (axi_bresp),
        .axi_bid    (axi_bid),
        .axi_bready (axi_bready),
        .axi_wvalid (axi_wvalid),
        .axi_wdata  (axi_wdata),
        .axi_wstrb  (axi_wstrb),
        .axi_wlast  (axi_wlast),
        .axi_wready (axi_wready)
    );

    // RESET
    // The pin is held low for the first two cycles, and the properties hold
    // from the third edge, once the units' own resets have acted.
    logic [1:0] edges = '0;
    logic       started;

    always_ff @(posedge clock)
        if (edges != 2'd3)
            edges <= edges + 2'd1;

    always_comb
        if (edges < 2'd2)
            assume (!gpu_rst_n);

    assign started = edges == 2'd3;

    // END ORDER
    // An end leaves the pack as a marker, passes the queue and waits in the
    // write-out's marker list, and end_done follows its acknowledgement.
    // end_at_pack marks an end that the pack has taken and end_done has not
    // yet answered, and end_decoded one that assembly has decoded.
    logic reset_units;
    logic end_at_pack;
    logic end_decoded;

    assign reset_units = u_tfw.reset_assembly;

    always_ff @(posedge clock) begin
        if (reset_units) begin
            end_at_pack <= 1'b0;
            end_decoded <= 1'b0;
        end else begin
            if (u_tfw.u_pack.accept_marker && u_tfw.token_kind == TOKEN_END)
                end_at_pack <= 1'b1;
            else if (u_tfw.end_done)
                end_at_pack <= 1'b0;
            if (u_tfw.u_assembly.do_end)
                end_decoded <= 1'b1;
            else if (u_tfw.end_done)
                end_decoded <= 1'b0;
        end
    end

    // MARKERS PAST THE PACK'S INPUT
    logic [3:0] stage_marker;       // pack stages a and c1 to c4, and its output
    logic [5:0] stage_end;
    logic [3:0] list_end;           // write-out marker list
    logic [3:0] end_markers;

    always_comb begin
        stage_end[0] = u_tfw.u_pack.a_valid && u_tfw.u_pack.a_marker && u_tfw.u_pack.a_kind == TOKEN_END;
        stage_end[1] = u_tfw.u_pack.c1_valid && u_tfw.u_pack.c1_marker && u_tfw.u_pack.c1_kind == TOKEN_END;
        stage_end[2] = u_tfw.u_pack.c2_valid && u_tfw.u_pack.c2_marker && u_tfw.u_pack.c2_kind == TOKEN_END;
        stage_end[3] = u_tfw.u_pack.c3_valid && u_tfw.u_pack.c3_marker && u_tfw.u_pack.c3_kind == TOKEN_END;
        stage_end[4] = u_tfw.u_pack.c4_valid && u_tfw.u_pack.c4_marker && u_tfw.u_pack.c4_kind == TOKEN_END;
        stage_end[5] = u_tfw.pack_valid && u_tfw.pack_marker && u_tfw.pack_marker_kind == TOKEN_END;
        stage_marker = 4'(u_tfw.u_pack.a_valid && u_tfw.u_pack.a_marker)
                       + 4'(u_tfw.u_pack.c1_valid && u_tfw.u_pack.c1_marker)
                       + 4'(u_tfw.u_pack.c2_valid && u_tfw.u_pack.c2_marker)
                       + 4'(u_tfw.u_pack.c3_valid && u_tfw.u_pack.c3_marker)
                       + 4'(u_tfw.u_pack.c4_valid && u_tfw.u_pack.c4_marker)
                       + 4'(u_tfw.pack_valid && u_tfw.pack_marker);
        for (int i = 0; i < 4; i++)
            list_end[i] = {1'b0, 2'(i) - u_tfw.u_writeout.marker_read} < u_tfw.u_writeout.marker_count
                          && u_tfw.u_writeout.marker_fifo_kind[i] == TOKEN_END;
        end_markers = 4'(stage_end[0]) + 4'(stage_end[1]) + 4'(stage_end[2]) + 4'(stage_end[3])
                      + 4'(stage_end[4]) + 4'(stage_end[5])
                      + 4'(list_end[0]) + 4'(list_end[1]) + 4'(list_end[2]) + 4'(list_end[3])
                      + 4'(u_tfw.resp_valid && u_tfw.u_writeout.response_end) + 4'(u_tfw.end_done);
    end

    // READY HISTORY
    // layout_ready in each of the last seven cycles, since reset.
    logic [6:0] ready_before;

    always_ff @(posedge clock) begin
        if (u_tfw.reset_config)
            ready_before <= '0;
        else
            ready_before <= {ready_before[5:0], u_tfw.layout_ready};
    end

    // TOKENS IN FLIGHT
    logic       assembly_primitive;
    logic       queue_primitive;
    logic       replay_primitive;
    logic       assembly_end;
    logic [3:0] queue_end;
    logic       replay_end;
    logic       any_end;
    logic       any_primitive;

    always_comb begin
        assembly_primitive = u_tfw.assembly_token_valid && u_tfw.assembly_token_kind == TOKEN_PRIMITIVE;
        assembly_end = u_tfw.assembly_token_valid && u_tfw.assembly_token_kind == TOKEN_END;
        queue_primitive = 1'b0;
        for (int e = 0; e < 4; e++) begin
            queue_primitive = queue_primitive
                || (u_tfw.u_replay.queue_valid[e] && u_tfw.u_replay.queue_kind[e] == TOKEN_PRIMITIVE);
            queue_end[e] = u_tfw.u_replay.queue_valid[e] && u_tfw.u_replay.queue_kind[e] == TOKEN_END;
        end
        replay_primitive = u_tfw.token_valid && u_tfw.token_kind == TOKEN_PRIMITIVE;
        replay_end = u_tfw.token_valid && u_tfw.token_kind == TOKEN_END;
        any_end = assembly_end || (|queue_end) || replay_end;
        any_primitive = assembly_primitive || queue_primitive || replay_primitive || u_tfw.u_pack.busy;
    end

    // WORD AND TOKEN ORDER
    // The end is the youngest word of the topology skid and head, and the
    // youngest token of the lookup queue. The queue holds a run of entries
    // from its read pointer to the entry before its write pointer.
    logic [3:0] youngest_type;
    logic       older_end;
    logic [1:0] queue_count;
    logic [3:0] queue_run;

    always_comb begin
        if (u_tfw.u_assembly.skid_valid != 2'b00)
            youngest_type = u_tfw.u_assembly.skid_word[!u_tfw.u_assembly.skid_write][63:60];
        else
            youngest_type = u_tfw.u_assembly.head_word[63:60];
        older_end = (u_tfw.u_assembly.skid_valid != 2'b00 && u_tfw.u_assembly.head_word[63:60] == WORD_END)
                    || (u_tfw.u_assembly.skid_valid == 2'b11
                        && u_tfw.u_assembly.skid_word[u_tfw.u_assembly.skid_read][63:60] == WORD_END);
        queue_count = u_tfw.u_replay.queue_write - u_tfw.u_replay.queue_read;
        for (int e = 0; e < 4; e++)
            queue_run[e] = 2'(e) - u_tfw.u_replay.queue_read < queue_count;
    end

    // PROPERTY
    // The pack reads a step other than 0 only into its sequencer, through
    // fetch_step, which stays at 1 while the sequencer is idle. When it reads
    // step 9, it must find the configuration settled, as the step 9 proof of
    // the configuration requires. The other assertions are the invariants
    // of the end drain that make it inductive. Nothing is checked in the
    // cycle of a unit reset, because a step that the sequencer loads on the
    // reset edge is loaded again before busy_issue selects it.
    always_comb begin
        if (started)
            assert (u_tfw.reset_replay == reset_units && u_tfw.reset_pack == reset_units
                    && u_tfw.reset_config == reset_units);
        if (started && !reset_units) begin
`ifdef EIGHT_CYCLES
            assert (!u_tfw.u_pack.busy || (u_tfw.layout_ready && (&ready_before)));
`else
            assert (!(u_tfw.u_pack.busy && u_tfw.u_pack.fetch_step == 4'd9)
                    || (u_tfw.layout_ready && (&ready_before[2:0])));
`endif
            assert (u_tfw.u_pack.busy || u_tfw.u_pack.fetch_step == 4'd1);

            // primitives
            assert (!any_primitive || u_tfw.u_assembly.open || end_decoded);
            assert (!any_primitive || u_tfw.layout_ready);
            assert (!u_tfw.u_assembly.open || u_tfw.layout_ready);

            // end drain
            assert (!end_decoded || u_tfw.u_assembly.end_wait);
            assert (!end_decoded || (!u_tfw.u_assembly.head_valid && u_tfw.u_assembly.skid_valid == 2'b00));
            assert (!(u_tfw.u_assembly.end_wait && !end_decoded)
                    || (u_tfw.u_assembly.head_valid && youngest_type == WORD_END && !older_end));
            assert (u_tfw.u_assembly.end_wait || !u_tfw.u_assembly.head_valid || youngest_type != WORD_END);
            assert (u_tfw.u_assembly.end_wait || !older_end);
            assert (!u_tfw.u_assembly.end_wait || !u_tfw.topo_ready);
            assert (!any_end || (end_decoded && !end_at_pack));
            assert (!assembly_end || (queue_end == 4'h0 && !replay_end));
            assert (!(end_decoded && u_tfw.assembly_token_valid) || assembly_end);
            assert ((queue_end & (queue_end - 4'd1)) == 4'h0 && !((|queue_end) && replay_end));
            assert (!replay_end || (!queue_primitive && !assembly_primitive));
            for (int e = 0; e < 4; e++)
                assert (!queue_end[e] || (u_tfw.u_replay.queue_write == 2'(e + 1) && !assembly_primitive));
            assert (!end_at_pack || (end_decoded && !any_primitive));
            assert (!u_tfw.end_done || end_at_pack);

            // markers
            assert (end_markers <= 4'd1 && end_at_pack == (end_markers != 4'd0));
            assert (u_tfw.u_writeout.marker_count <= 3'd4);
            assert (2'(u_tfw.u_writeout.marker_write - u_tfw.u_writeout.marker_read)
                    == u_tfw.u_writeout.marker_count[1:0]);
            assert (4'(u_tfw.u_pack.credits) + stage_marker + 4'(u_tfw.u_writeout.marker_count)
                    + 4'(u_tfw.marker_credit_return) == 4'd4);

            // topology skid
            assert (u_tfw.u_assembly.skid_valid == 2'b00 || u_tfw.u_assembly.head_valid);
            assert (!u_tfw.topo_ready || u_tfw.u_assembly.skid_valid != 2'b11);
            if (u_tfw.u_assembly.skid_valid == 2'b00 || u_tfw.u_assembly.skid_valid == 2'b11)
                assert (u_tfw.u_assembly.skid_write == u_tfw.u_assembly.skid_read);
            else
                assert (u_tfw.u_assembly.skid_valid[u_tfw.u_assembly.skid_read]
                        && u_tfw.u_assembly.skid_write != u_tfw.u_assembly.skid_read);

            // lookup queue
            if (queue_count != 2'd0)
                assert (u_tfw.u_replay.queue_valid == queue_run);
            else
                assert (u_tfw.u_replay.queue_valid == 4'h0 || u_tfw.u_replay.queue_valid == 4'hf);
        end
    end

endmodule
