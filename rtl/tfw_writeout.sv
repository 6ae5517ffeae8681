// Write-out: burst builder, AXI write master, end drain and responses.
module tfw_writeout (
    input  logic              clock,
    input  logic              reset,
    input  logic              port_reset,         // captured pin, a cycle ahead of reset
    input  logic              pin_reset,          // the pin itself, for the AXI valids
    input  logic              scan_enable,

    // DECLARATION
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0][39:2]  buffer_base,        // block addresses only
    /* verilator lint_on UNUSEDSIGNAL */

    // QUEUE
    input  logic              marker_valid,
    input  logic [2:0]        marker_kind,
    input  logic [7:0]        marker_counter,
    input  logic [47:0]       marker_value,
    input  logic [3:0][5:0]   entry_committed,
    input  logic [3:0]        entry_pending,
    output logic [3:0][4:0]   scan_entry,
    input  logic [3:0][6:0]   scan_skip,
    input  logic [3:0]        scan_first,
    output logic              read_valid,
    output logic [1:0]        read_buffer,
    output logic [4:0]        read_entry,
`ifdef TFW_GRADE_1G5
    output logic [1:0]        read_bank_valid,    // read_valid of each queue bank
`endif
    input  logic [15:0]       read_dword_valid,
    input  logic [1:0][511:0] read_data,

    // PACK AND ASSEMBLY
    output logic              marker_credit_return,
    output logic              end_done,

    // AXI WRITE ADDRESS
    output logic              axi_awvalid,
    input  logic              axi_awready,
    output logic [39:0]       axi_awaddr,
    output logic [7:0]        axi_awlen,
    output logic [2:0]        axi_awsize,
    output logic [1:0]        axi_awburst,
    output logic [1:0]        axi_awid,
    output logic [3:0]        axi_awcache,
    output logic [2:0]        axi_awprot,

    // AXI WRITE DATA
    output logic              axi_wvalid,
    input  logic              axi_wready,
    output logic [511:0]      axi_wdata,
    output logic [63:0]       axi_wstrb,
    output logic              axi_wlast,

    // AXI WRITE RESPONSE
    input  logic              axi_bvalid,
    output logic              axi_bready,
    input  logic [1:0]        axi_bresp,
    input  logic [1:0]        axi_bid,

    // RESPONSES
    output logic              resp_valid,
    input  logic              resp_ready,
    output logic [63:0]       resp_data
);

    import tfw_pkg::*;

    localparam int MARKER_DEPTH = 4;
    localparam int ORDER_DEPTH = 4;
    localparam int BEAT_DEPTH = 5;                   // covers the read latency at one beat a cycle
    localparam logic [3:0] MAX_OUTSTANDING = 4'd8;
    localparam logic [6:0] BEATS_AHEAD = 7'd2;       // reads left when the next burst is chosen
    localparam logic [7:0] BURST_DEADLINE = 8'd24;   // cycles from a burst's first entry to its finish at the latest

    assign axi_awsize = 3'b110;
    assign axi_awburst = 2'b01;
    assign axi_awcache = 4'b0011;
    assign axi_awprot = 3'b000;

    // MARKERS
    // Markers wait here for the response channel, in topology order.
    logic [MARKER_DEPTH-1:0][2:0]  marker_fifo_kind;
    logic [MARKER_DEPTH-1:0][7:0]  marker_fifo_counter;
    logic [MARKER_DEPTH-1:0][47:0] marker_fifo_value;
    logic [1:0]                    marker_write;
    logic [1:0]                    marker_read;
    logic [2:0]                    marker_count;
`ifdef TFW_GRADE_1G5
    logic                          marker_pop_held;   // pops whether or not the response register loads
    logic                          marker_pop_open;   // pops when it loads
    logic                          response_open;
`else
    logic                          marker_pop;
`endif
    logic                          axi_error;
    logic [47:0]                   arrival_value;
    logic                          capture_begin;

    assign capture_begin = marker_valid && marker_kind == TOKEN_BEGIN;

    always_comb begin
        arrival_value = marker_value;
        if (marker_kind == TOKEN_QUERY && marker_counter == 8'h08)
            arrival_value[STATUS_AXI_ERROR] = marker_value[STATUS_AXI_ERROR] || axi_error;
    end

    for (genvar i = 0; i < MARKER_DEPTH; i++) begin : gen_marker
        logic        gated_clock;
        logic [2:0]  kind;
        logic [7:0]  counter;
        logic [47:0] value;

        tfw_clock_gate u_gate (
            .clock      (clock),
            .enable     (marker_valid && marker_write == 2'(i)),
            .test_enable(scan_enable),
            .gated_clock(gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            kind <= marker_kind;
            counter <= marker_counter;
            value <= arrival_value;
        end

        assign marker_fifo_kind[i] = kind;
        assign marker_fifo_counter[i] = counter;
        assign marker_fifo_value[i] = value;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            marker_write <= '0;
            marker_read <= '0;
            marker_count <= '0;
            marker_credit_return <= 1'b0;
        end else begin
            if (marker_valid)
                marker_write <= marker_write + 2'd1;
`ifdef TFW_GRADE_1G5
            if (response_open) begin
                marker_read <= marker_read + 2'(marker_pop_open);
                marker_count <= marker_count + 3'(marker_valid) - 3'(marker_pop_open);
                marker_credit_return <= marker_pop_open;
            end else begin
                marker_read <= marker_read + 2'(marker_pop_held);
                marker_count <= marker_count + 3'(marker_valid) - 3'(marker_pop_held);
                marker_credit_return <= marker_pop_held;
            end
`else
            if (marker_pop)
                marker_read <= marker_read + 2'd1;
            marker_count <= marker_count + 3'(marker_valid) - 3'(marker_pop);
            marker_credit_return <= marker_pop;
`endif
        end
    end

    // BURST BUILDERS
    // Each buffer walks its closed entries in order and gathers runs of
    // adjacent blocks into bursts within one aligned kilobyte, so at most 16
    // beats and never across a page. Finished bursts wait in a list of two,
    // so that a buffer can start a burst every cycle. The first entry of a
    // capture counts its skip from the buffer base and never extends the
    // burst of the previous capture.
    //
    // A burst finishes at the latest 24 cycles after its first entry is
    // taken, so that the entries of a slow buffer never wait for a whole
    // kilobyte. The 24 cycles and the 8 that a finished burst needs to reach
    // W make up the 32 entries of a queue.
    logic [3:0]        burst_valid;
    logic [3:0][39:6]  burst_block;
    logic [3:0][3:0]   burst_last_beat;
    logic [3:0][7:0]   burst_time;        // cycle at which the burst's first entry was taken
    logic [7:0]        now;
`ifdef TFW_GRADE_1G5
    logic [3:0]        burst_offered;     // taken if the address register loads
    logic              address_open;
`else
    logic [3:0]        burst_taken;
`endif
    logic [3:0]        buffer_idle;
    logic [3:0][5:0]   read_pointer;
    logic              draining;

    always_ff @(posedge clock) begin
        if (reset)
            now <= '0;
        else
            now <= now + 8'd1;
    end

    for (genvar b = 0; b < 4; b++) begin : gen_builder
        logic [5:0]        scan_pointer;
        logic              scanned_valid;
        logic              scanned_first;
        logic              scanned_adjacent; // no skip and not the first of a capture
        logic [6:0]        scanned_skip;
        logic [7:0]        scanned_step;     // blocks from the last entry's block to the next one
        logic              forming;
        logic [39:6]       forming_block;
        logic [3:0]        forming_last_beat;
        logic [7:0]        forming_time;
        logic              due;              // the forming burst has reached its deadline
        logic [39:6]       next_block;
        logic [39:6]       start_block;
        logic [39:6]       entry_block;
        logic              extend;
        logic              restart;
        logic              close;
        logic              fill;             // the taken entry is the burst's sixteenth
        logic              finish;
        logic              scanned_take;
        logic              caught_up;
        logic              builder_clock;
        logic [1:0]        list_count;
        logic              list_write;
        logic              list_read;
        logic              list_room;
        logic [1:0][39:6]  list_block;
        logic [1:0][3:0]   list_last_beat;
        logic [1:0][7:0]   list_time;

        assign scan_entry[b] = scan_pointer[4:0];
        assign list_room = list_count != 2'd2;
        assign start_block = scanned_first ? buffer_base[b][39:6] : next_block;
        assign entry_block = start_block + 34'(scanned_skip);
        assign extend = forming && scanned_adjacent && next_block[9:6] != 4'd0;
        assign restart = !forming || list_room;
        assign scanned_take = scanned_valid && (extend || restart);
        assign caught_up = !scanned_valid && scan_pointer == entry_committed[b] && !entry_pending[b];
        assign close = !scanned_valid && forming && list_room
                       && (next_block[9:6] == 4'd0 || due || (draining && caught_up));
        // The last entry of a kilobyte, and an entry taken at the deadline,
        // finish the burst as they are taken, a cycle earlier than a close,
        // so that a fast buffer's burst is ready when W chooses.
        assign fill = scanned_take && extend && (next_block[9:6] == 4'hF || due) && list_room;
        assign finish = close || fill || (scanned_take && !extend && forming);

        always_ff @(posedge clock) begin
            if (reset) begin
                scan_pointer <= '0;
                scanned_valid <= 1'b0;
            end else if (scan_pointer != entry_committed[b] && (!scanned_valid || scanned_take)) begin
                scan_pointer <= scan_pointer + 6'd1;
                scanned_valid <= 1'b1;
                scanned_first <= scan_first[b];
                scanned_adjacent <= scan_skip[b] == 7'd0 && !scan_first[b];
                scanned_skip <= scan_skip[b];
                scanned_step <= 8'(scan_skip[b]) + 8'd1;
            end else if (scanned_take) begin
                scanned_valid <= 1'b0;
            end
        end

        always_ff @(posedge clock) begin
            if (reset) begin
                forming <= 1'b0;
                list_count <= '0;
                list_write <= 1'b0;
                list_read <= 1'b0;
            end else begin
                if (fill || close)
                    forming <= 1'b0;
                else if (scanned_take)
                    forming <= 1'b1;
                if (finish)
                    list_write <= !list_write;
`ifdef TFW_GRADE_1G5
                if (address_open) begin
                    list_read <= list_read ^ burst_offered[b];
                    list_count <= list_count + 2'(finish) - 2'(burst_offered[b]);
                end else begin
                    list_count <= list_count + 2'(finish);
                end
`else
                if (burst_taken[b])
                    list_read <= !list_read;
                list_count <= list_count + 2'(finish) - 2'(burst_taken[b]);
`endif
            end
        end

        tfw_clock_gate u_gate (
            .clock      (clock),
            .enable     (scanned_take),
            .test_enable(scan_enable),
            .gated_clock(builder_clock)
        );

        always_ff @(posedge builder_clock) begin
            next_block <= start_block + 34'(scanned_step);
            if (extend) begin
                forming_last_beat <= forming_last_beat + 4'd1;
            end else begin
                forming_block <= entry_block;
                forming_last_beat <= 4'd0;
                forming_time <= now;
            end
        end

        // The deadline holds once reached, because the age wraps after 256
        // cycles while a full list keeps the burst from finishing.
        always_ff @(posedge clock) begin
            if (reset || (scanned_take && !extend))
                due <= 1'b0;
            else if (8'(now - forming_time) >= BURST_DEADLINE - 8'd1)
                due <= 1'b1;
        end

        for (genvar i = 0; i < 2; i++) begin : gen_list
            logic        gated_clock;
            logic [39:6] block;
            logic [3:0]  last_beat;
            logic [7:0]  first_time;

            tfw_clock_gate u_gate (
                .clock      (clock),
                .enable     (finish && list_write == i[0]),
                .test_enable(scan_enable),
                .gated_clock(gated_clock)
            );

            always_ff @(posedge gated_clock) begin
                block <= forming_block;
                last_beat <= fill ? forming_last_beat + 4'd1 : forming_last_beat;
                first_time <= forming_time;
            end

            assign list_block[i] = block;
            assign list_last_beat[i] = last_beat;
            assign list_time[i] = first_time;
        end

        assign burst_valid[b] = list_count != 2'd0;
        assign burst_block[b] = list_block[list_read];
        assign burst_last_beat[b] = list_last_beat[list_read];
        assign burst_time[b] = list_time[list_read];
        assign buffer_idle[b] = caught_up && !forming && list_count == 2'd0
                                && read_pointer[b] == entry_committed[b];
    end

    // AXI WRITE ADDRESS
`ifdef TFW_GRADE_1G5
    // The gate opens on a burst found and the slice's ready selects the load at
    // each flop, because a gate's enable is due a tree level early.
`else
    // The slice's ready drives its clock gate directly.
`endif
    logic [3:0][3:0]             outstanding;
    logic [3:0]                  outstanding_full;   // eight bursts outstanding
    logic                        response_valid;
    logic [1:0]                  response_buffer;
    logic [3:0][3:0]             outranks;           // [b][c]: b goes before c
    logic [3:0]                  burst_ready;
    logic [3:0]                  burst_chosen;
    logic [6:0]                  beats_listed;       // beats in the order list not yet read
    logic [6:0]                  beats_ahead;
    logic                        address_found;
    logic [1:0]                  address_buffer;
`ifndef TFW_GRADE_1G5
    logic                        address_load;
`endif
    logic                        address_clock;
    logic                        address_fresh;      // the AW register's burst is not yet in the order list
    logic [ORDER_DEPTH-1:0][1:0] order_buffer;
    logic [ORDER_DEPTH-1:0][3:0] order_last_beat;
    logic [1:0]                  order_write;
    logic [1:0]                  order_read;
    logic [2:0]                  order_count;
    logic                        order_pop;

    // BURST CHOICE
    // A burst is chosen only when few beats are left ahead of it, and of the
    // buffers with a burst ready the one whose burst began earliest goes
    // first, the lower buffer on a tie. The ranking is registered a cycle
    // earlier. W thus writes the blocks in about the order in which they
    // were packed, and no queue holds much more than the entries of its
    // last 24 cycles and the bursts ahead of them.
    always_ff @(posedge clock) begin
        for (int b = 0; b < 4; b++) begin
            for (int c = 0; c < 4; c++)
                outranks[b][c] <= 8'(now - burst_time[b]) > 8'(now - burst_time[c])
                                  || (burst_time[b] == burst_time[c] && b < c);
        end
    end

    assign beats_ahead = beats_listed + (address_fresh ? 7'(axi_awlen[3:0]) + 7'd1 : 7'd0);

    // A response counted on this edge frees its place at once, so that eight
    // one-beat bursts cover the round trip when responses come back promptly.
    always_comb begin
        for (int b = 0; b < 4; b++)
            burst_ready[b] = burst_valid[b] && (!outstanding_full[b] || (response_valid && response_buffer == 2'(b)));
        for (int b = 0; b < 4; b++) begin
            burst_chosen[b] = burst_ready[b];
            for (int c = 0; c < 4; c++)
                if (c != b && burst_ready[c] && outranks[c][b])
                    burst_chosen[b] = 1'b0;
        end
        address_found = burst_ready != 4'b0000;
        address_buffer = '0;
        for (int b = 0; b < 4; b++)
            if (burst_chosen[b])
                address_buffer = 2'(b);
        if (3'(order_count) + 3'(address_fresh) >= 3'(ORDER_DEPTH) || beats_ahead > BEATS_AHEAD)
            address_found = 1'b0;
    end

`ifdef TFW_GRADE_1G5
    assign address_open = !axi_awvalid || axi_awready;

    always_comb begin
        for (int b = 0; b < 4; b++)
            burst_offered[b] = address_found && address_buffer == 2'(b);
    end

    tfw_clock_gate u_address_gate (
        .clock      (clock),
        .enable     (address_found),
        .test_enable(scan_enable),
        .gated_clock(address_clock)
    );

    always_ff @(posedge address_clock) begin
        if (address_open) begin
            axi_awaddr <= {burst_block[address_buffer], 6'b000000};
            axi_awlen <= {4'b0000, burst_last_beat[address_buffer]};
            axi_awid <= address_buffer;
        end
    end
`else
    assign address_load = address_found && (!axi_awvalid || axi_awready);

    always_comb begin
        for (int b = 0; b < 4; b++)
            burst_taken[b] = address_load && address_buffer == 2'(b);
    end

    tfw_clock_gate u_address_gate (
        .clock      (clock),
        .enable     (address_found && (!axi_awvalid || axi_awready)),
        .test_enable(scan_enable),
        .gated_clock(address_clock)
    );

    always_ff @(posedge address_clock) begin
        axi_awaddr <= {burst_block[address_buffer], 6'b000000};
        axi_awlen <= {4'b0000, burst_last_beat[address_buffer]};
        axi_awid <= address_buffer;
    end
`endif

    always_ff @(posedge clock) begin
        if (reset || port_reset || pin_reset)
            axi_awvalid <= 1'b0;
        else if (!axi_awvalid || axi_awready)
            axi_awvalid <= address_found;
    end

    always_ff @(posedge clock) begin
        if (reset)
            address_fresh <= 1'b0;
        else
            address_fresh <= address_found && (!axi_awvalid || axi_awready);
    end

    // BURST ORDER
    // W beats follow the order of the addresses but never wait for AWREADY,
    // which AXI forbids. A burst joins this list from the AW register on the
    // edge after it loads, and reads may start from the AW register in that
    // cycle while the list is empty.
    always_ff @(posedge clock) begin
        if (reset) begin
            order_write <= '0;
            order_read <= '0;
            order_count <= '0;
        end else begin
            if (address_fresh) begin
                order_buffer[order_write] <= axi_awid;
                order_last_beat[order_write] <= axi_awlen[3:0];
                order_write <= order_write + 2'd1;
            end
            if (order_pop)
                order_read <= order_read + 2'd1;
            order_count <= order_count + 3'(address_fresh) - 3'(order_pop);
        end
    end

    // QUEUE READS
    // Reads are issued against credits for the beat buffer, so that a beat in
    // flight always has a place when W stalls.
    logic [3:0] beat;
    logic [2:0] beats_owed;
    logic       issue;
    logic       issue_last;
    logic [1:0] issue_buffer;
    logic       beat_pop;
`ifdef TFW_GRADE_1G5
    logic       data_open;
    logic       beat_behind;    // a beat waits behind the one that the port shows
`endif

    logic       order_empty;

    assign order_empty = order_count == 3'd0;
    assign issue_buffer = order_empty ? axi_awid : order_buffer[order_read];
    assign issue_last = beat == (order_empty ? axi_awlen[3:0] : order_last_beat[order_read]);
    assign issue = (!order_empty || address_fresh) && beats_owed != 3'(BEAT_DEPTH);
    assign order_pop = issue && issue_last;

`ifdef TFW_GRADE_1G5
    logic [6:0] beats_kept;
    logic [6:0] beats_added;

    assign beats_kept = beats_listed - 7'(issue);
    assign beats_added = beats_kept + 7'(axi_awlen[3:0]) + 7'd1;

    always_ff @(posedge clock) begin
        if (reset)
            beats_listed <= '0;
        else if (address_fresh)
            beats_listed <= beats_added;
        else
            beats_listed <= beats_kept;
    end
`else
    always_ff @(posedge clock) begin
        if (reset)
            beats_listed <= '0;
        else if (address_fresh)
            beats_listed <= beats_listed + 7'(axi_awlen[3:0]) + 7'd1 - 7'(issue);
        else
            beats_listed <= beats_listed - 7'(issue);
    end
`endif

    logic read_last;

    always_ff @(posedge clock) begin
        if (reset) begin
            read_valid <= 1'b0;
`ifdef TFW_GRADE_1G5
            read_bank_valid <= '0;
`endif
            beat <= '0;
`ifndef TFW_GRADE_1G5
            beats_owed <= '0;
`endif
            for (int b = 0; b < 4; b++)
                read_pointer[b] <= '0;
        end else begin
            read_valid <= issue;
`ifdef TFW_GRADE_1G5
            read_bank_valid[0] <= issue && !read_pointer[issue_buffer][0];
            read_bank_valid[1] <= issue && read_pointer[issue_buffer][0];
`endif
            if (issue) begin
                read_buffer <= issue_buffer;
                read_entry <= read_pointer[issue_buffer][4:0];
                read_last <= issue_last;
                read_pointer[issue_buffer] <= read_pointer[issue_buffer] + 6'd1;
                beat <= issue_last ? 4'd0 : beat + 4'd1;
            end
`ifndef TFW_GRADE_1G5
            beats_owed <= beats_owed + 3'(issue) - 3'(beat_pop);
`endif
        end
    end

    // Beat details follow the macro read two cycles behind the request.
    logic        sample_valid;
    logic        sample_bank;
    logic        sample_last;
    logic [15:0] sample_dwords;
    logic        arrive_valid;
    logic        arrive_bank;
    logic        arrive_last;
    logic [15:0] arrive_dwords;

    always_ff @(posedge clock) begin
        if (reset) begin
            sample_valid <= 1'b0;
            arrive_valid <= 1'b0;
        end else begin
            sample_valid <= read_valid;
            arrive_valid <= sample_valid;
        end
        sample_bank <= read_entry[0];
        sample_last <= read_last;
        sample_dwords <= read_dword_valid;
        arrive_bank <= sample_bank;
        arrive_last <= sample_last;
        arrive_dwords <= sample_dwords;
    end

    // BEAT BUFFER
    logic [BEAT_DEPTH-1:0][511:0] beat_data;
    logic [BEAT_DEPTH-1:0][15:0]  beat_dwords;
    logic [BEAT_DEPTH-1:0]        beat_last;
    logic [2:0]                   beat_write;
    logic [2:0]                   beat_read;
    logic [2:0]                   beat_count;
    logic [511:0]                 arrive_data;

    assign arrive_data = read_data[arrive_bank];

    for (genvar i = 0; i < BEAT_DEPTH; i++) begin : gen_beat
        logic         gated_clock;
        logic [511:0] data;
        logic [15:0]  dwords;
        logic         last;

        tfw_clock_gate u_gate (
            .clock      (clock),
            .enable     (arrive_valid && beat_write == 3'(i)),
            .test_enable(scan_enable),
            .gated_clock(gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            data <= arrive_data;
            dwords <= arrive_dwords;
            last <= arrive_last;
        end

        assign beat_data[i] = data;
        assign beat_dwords[i] = dwords;
        assign beat_last[i] = last;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            beat_write <= '0;
            beat_read <= '0;
            beat_count <= '0;
`ifdef TFW_GRADE_1G5
            beats_owed <= '0;
`endif
        end else begin
            if (arrive_valid)
                beat_write <= (beat_write == 3'(BEAT_DEPTH - 1)) ? 3'd0 : beat_write + 3'd1;
            if (beat_pop)
                beat_read <= (beat_read == 3'(BEAT_DEPTH - 1)) ? 3'd0 : beat_read + 3'd1;
`ifdef TFW_GRADE_1G5
            beat_count <= beat_count + 3'(arrive_valid) - 3'(beat_pop);
            if (data_open)
                beats_owed <= beats_owed + 3'(issue) - 3'(beat_behind);
            else
                beats_owed <= beats_owed + 3'(issue);
`else
            beat_count <= beat_count + 3'(arrive_valid) - 3'(beat_pop);
`endif
        end
    end

    // AXI WRITE DATA
`ifdef TFW_GRADE_1G5
    // Beats pass through two W slots that load from registered state, and the
    // port shows the older slot through a 2:1 select on a registered pointer.
    // The ready moves only the valid bits and the pointer, because a gate
    // enable or a load select at 577 flops leaves it too little of its budget.
    logic [1:0]         slot_valid;
    logic               slot_write;
    logic [8:0]         slot_read;      // a copy for each 64 data bits and one for strobes and last
    logic               slot_load;
    logic [1:0]         slot_loaded;
    logic [1:0]         slot_kept;      // valid bits once the shown slot is sent
    logic [1:0][511:0]  slot_data;
    logic [1:0][15:0]   slot_dwords;
    logic [1:0]         slot_last;

    assign slot_load = beat_count != 3'd0 && !slot_valid[slot_write];
    assign slot_loaded = {slot_load && slot_write, slot_load && !slot_write};
    assign slot_kept = slot_valid & {!slot_read[0], slot_read[0]};
    assign beat_pop = slot_load;

    // Credits come back as a beat reaches the shown slot, as on A0. The beat
    // buffer and the second slot then hold what A0's beat buffer holds, and
    // reads are issued in the same cycles.
    assign data_open = !axi_wvalid || axi_wready;
    assign beat_behind = beat_count != 3'd0 || slot_valid == 2'b11;
`else
    // The slice's ready drives its clock gate directly.
    logic data_clock;
    logic data_load;

    assign data_load = beat_count != 3'd0;
    assign beat_pop = data_load && (!axi_wvalid || axi_wready);

    tfw_clock_gate u_data_gate (
        .clock      (clock),
        .enable     (data_load && (!axi_wvalid || axi_wready)),
        .test_enable(scan_enable),
        .gated_clock(data_clock)
    );
`endif

    logic [511:0] beat_head_data;
    logic [15:0]  beat_head_dwords;
    logic         beat_head_last;

    always_comb begin
        beat_head_data = '0;
        beat_head_dwords = '0;
        beat_head_last = 1'b0;
        for (int i = 0; i < BEAT_DEPTH; i++) begin
            if (beat_read == 3'(i)) begin
                beat_head_data = beat_data[i];
                beat_head_dwords = beat_dwords[i];
                beat_head_last = beat_last[i];
            end
        end
    end

`ifdef TFW_GRADE_1G5
    // W SLOTS
    for (genvar i = 0; i < 2; i++) begin : gen_slot
        logic         gated_clock;
        logic [511:0] data;
        logic [15:0]  dwords;
        logic         last;

        tfw_clock_gate u_gate (
            .clock      (clock),
            .enable     (slot_loaded[i]),
            .test_enable(scan_enable),
            .gated_clock(gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            data <= beat_head_data;
            dwords <= beat_head_dwords;
            last <= beat_head_last;
        end

        assign slot_data[i] = data;
        assign slot_dwords[i] = dwords;
        assign slot_last[i] = last;
    end

    always_ff @(posedge clock) begin
        if (reset || port_reset || pin_reset) begin
            slot_valid <= '0;
            slot_write <= 1'b0;
            slot_read <= '0;
            axi_wvalid <= 1'b0;
        end else begin
            if (slot_load)
                slot_write <= !slot_write;
            if (axi_wready) begin
                slot_valid <= slot_kept | slot_loaded;
                slot_read <= slot_read ^ {9{axi_wvalid}};
                axi_wvalid <= slot_kept != 2'b00 || slot_load;
            end else begin
                slot_valid <= slot_valid | slot_loaded;
                axi_wvalid <= axi_wvalid || slot_load;
            end
        end
    end

    // PORT SELECT
    for (genvar d = 0; d < 8; d++) begin : gen_port_data
        assign axi_wdata[64*d +: 64] = slot_read[d] ? slot_data[1][64*d +: 64] : slot_data[0][64*d +: 64];
    end

    for (genvar d = 0; d < 16; d++) begin : gen_port_strobe
        assign axi_wstrb[4*d +: 4] = {4{slot_read[8] ? slot_dwords[1][d] : slot_dwords[0][d]}};
    end

    assign axi_wlast = slot_read[8] ? slot_last[1] : slot_last[0];
`else
    always_ff @(posedge data_clock) begin
        axi_wdata <= beat_head_data;
        for (int d = 0; d < 16; d++)
            axi_wstrb[4*d +: 4] <= {4{beat_head_dwords[d]}};
        axi_wlast <= beat_head_last;
    end

    always_ff @(posedge clock) begin
        if (reset || port_reset || pin_reset)
            axi_wvalid <= 1'b0;
        else if (!axi_wvalid || axi_wready)
            axi_wvalid <= data_load;
    end
`endif

    // AXI WRITE RESPONSE
    // Responses are counted the cycle after they arrive and never wait, so
    // the ready stays high out of reset.
    logic       response_error;

    always_ff @(posedge clock) begin
        if (reset || port_reset)
            axi_bready <= 1'b0;
        else
            axi_bready <= 1'b1;
    end

    always_ff @(posedge clock) begin
        if (reset)
            response_valid <= 1'b0;
        else
            response_valid <= axi_bvalid && axi_bready;
        response_buffer <= axi_bid;
        response_error <= axi_bresp != 2'b00;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            axi_error <= 1'b0;
            for (int b = 0; b < 4; b++)
                outstanding[b] <= '0;
        end else begin
`ifdef TFW_GRADE_1G5
            for (int b = 0; b < 4; b++) begin
                if (address_open)
                    outstanding[b] <= outstanding[b] + 4'(burst_offered[b])
                                      - 4'(response_valid && response_buffer == 2'(b));
                else
                    outstanding[b] <= outstanding[b] - 4'(response_valid && response_buffer == 2'(b));
            end
`else
            for (int b = 0; b < 4; b++)
                outstanding[b] <= outstanding[b] + 4'(burst_taken[b])
                                  - 4'(response_valid && response_buffer == 2'(b));
`endif
            if (capture_begin)
                axi_error <= 1'b0;
            else if (response_valid && response_error)
                axi_error <= 1'b1;
        end
    end

    // The full flag is registered so that the burst choice needs no compare
    // of the count, and the late burst choice only selects between two.
    always_ff @(posedge clock) begin
        for (int b = 0; b < 4; b++) begin
            logic [3:0] kept;
            logic       added;
            kept = outstanding[b] - 4'(response_valid && response_buffer == 2'(b));
`ifdef TFW_GRADE_1G5
            added = address_open && burst_offered[b];
`else
            added = burst_taken[b];
`endif
            if (reset)
                outstanding_full[b] <= 1'b0;
            else if (added)
                outstanding_full[b] <= kept == MAX_OUTSTANDING - 4'd1;
            else
                outstanding_full[b] <= kept == MAX_OUTSTANDING;
        end
    end

    // END DRAIN
    logic drained;

    always_ff @(posedge clock) begin
        if (reset) begin
            draining <= 1'b0;
            drained <= 1'b0;
        end else begin
            draining <= marker_count != 3'd0 && marker_fifo_kind[marker_read] == TOKEN_END;
            drained <= draining && (&buffer_idle) && !axi_awvalid && order_count == 3'd0
                       && !read_valid && !sample_valid && !arrive_valid && beat_count == 3'd0
                       && !axi_wvalid && outstanding == '0;
        end
    end

    // RESPONSES
`ifdef TFW_GRADE_1G5
    // The gate opens on a response to send and the slice's ready selects the
    // load at each flop, as on AW and W.
`else
    // The slice's ready drives its clock gate directly.
`endif
    logic        response_send;
`ifndef TFW_GRADE_1G5
    logic        response_load;
`endif
    logic        response_clock;
    logic        response_end;
    logic [2:0]  head_kind;
    logic [47:0] head_value;

    assign head_kind = marker_fifo_kind[marker_read];
    assign head_value = marker_fifo_value[marker_read];
    assign response_send = marker_count != 3'd0
                           && (head_kind == TOKEN_QUERY || (head_kind == TOKEN_END && drained));
`ifdef TFW_GRADE_1G5
    assign response_open = !resp_valid || resp_ready;
    assign marker_pop_held = marker_count != 3'd0 && head_kind == TOKEN_BEGIN;
    assign marker_pop_open = response_send || marker_pop_held;

    tfw_clock_gate u_response_gate (
        .clock      (clock),
        .enable     (response_send),
        .test_enable(scan_enable),
        .gated_clock(response_clock)
    );

    always_ff @(posedge response_clock) begin
        if (response_open) begin
            if (head_kind == TOKEN_END) begin
                resp_data <= {RESPONSE_END, 12'h000, head_value};
                resp_data[40 + STATUS_AXI_ERROR] <= head_value[40 + STATUS_AXI_ERROR] || axi_error;
            end else begin
                resp_data <= {RESPONSE_QUERY, 4'h0, marker_fifo_counter[marker_read], head_value};
            end
            response_end <= head_kind == TOKEN_END;
        end
    end
`else
    assign response_load = response_send && (!resp_valid || resp_ready);
    assign marker_pop = response_load || (marker_count != 3'd0 && head_kind == TOKEN_BEGIN);

    tfw_clock_gate u_response_gate (
        .clock      (clock),
        .enable     (response_send && (!resp_valid || resp_ready)),
        .test_enable(scan_enable),
        .gated_clock(response_clock)
    );

    always_ff @(posedge response_clock) begin
        if (head_kind == TOKEN_END) begin
            resp_data <= {RESPONSE_END, 12'h000, head_value};
            resp_data[40 + STATUS_AXI_ERROR] <= head_value[40 + STATUS_AXI_ERROR] || axi_error;
        end else begin
            resp_data <= {RESPONSE_QUERY, 4'h0, marker_fifo_counter[marker_read], head_value};
        end
        response_end <= head_kind == TOKEN_END;
    end
`endif

    always_ff @(posedge clock) begin
        if (reset || port_reset)
            resp_valid <= 1'b0;
        else if (!resp_valid || resp_ready)
            resp_valid <= response_send;
    end

    always_ff @(posedge clock) begin
        if (reset)
            end_done <= 1'b0;
        else
            end_done <= resp_valid && resp_ready && response_end;
    end

endmodule
