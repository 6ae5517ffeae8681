// Transform feedback writer of the binning front end.
module tfw #(
    parameter int LANES = 16                // pack lanes, 8 to 16
) (
    input  logic         gpu_clk,
    input  logic         gpu_rst_n,
    input  logic         scan_en,
    // Chains are stitched into the netlist after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out,

    input  logic         vary_valid,
    input  logic [255:0] vary_data,
    input  logic [4:0]   vary_slot,
    input  logic         vary_last,
    output logic         vary_ready,

    input  logic         topo_valid,
    input  logic [63:0]  topo_data,
    output logic         topo_ready,

    output logic         resp_valid,
    output logic [63:0]  resp_data,
    input  logic         resp_ready,

    output logic         axi_awvalid,
    output logic [39:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic [1:0]   axi_awid,
    output logic [3:0]   axi_awcache,
    output logic [2:0]   axi_awprot,
    input  logic         axi_awready,

    input  logic         axi_bvalid,
    input  logic [1:0]   axi_bresp,
    input  logic [1:0]   axi_bid,
    output logic         axi_bready,

    output logic         axi_wvalid,
    output logic [511:0] axi_wdata,
    output logic [63:0]  axi_wstrb,
    output logic         axi_wlast,
    input  logic         axi_wready
);

    // RESET
    // The pin is captured next to its port and each unit gets its own
    // registered copy, so every unit leaves reset on the same edge. The
    // captured pin also goes to the ready and valid outputs as port_reset,
    // which lowers them one edge before the logic behind them is reset. The
    // AXI valids also take the pin itself, because AXI wants them low from
    // the first edge of reset.
    logic reset_pin;
    logic reset_intake;
    logic reset_assembly;
    logic reset_config;
    logic reset_replay;
    logic reset_pack;
    logic reset_queue;
    logic reset_writeout;

    always_ff @(posedge gpu_clk) begin
        reset_pin <= !gpu_rst_n;
    end

    always_ff @(posedge gpu_clk) begin
        reset_intake <= reset_pin;
        reset_assembly <= reset_pin;
        reset_config <= reset_pin;
        reset_replay <= reset_pin;
        reset_pack <= reset_pin;
        reset_queue <= reset_pin;
        reset_writeout <= reset_pin;
    end

    assign scan_out = '0;

    // UNIT BOUNDARIES
    logic             capture_open;
    logic             status_clear;
    logic             bad_vertex;
    logic             word_accepted;
    logic             word_done;
    logic [31:0]      word_slots;
    logic [2:0]       use_valid;
    logic [2:0][4:0]  use_slot;
    logic [1:0]       held_valid;
    logic [1:0][4:0]  held_slot;
    logic [3:0][31:0] pending_slots;
    logic [3:0]       pending_any;

    logic             config_write_valid;
    logic [7:0]       config_write_register;
    logic [47:0]      config_write_value;
    logic             layout_ready;
    logic [63:0]      capture_mask;
    logic [1:0][5:0]  copy_position;
    logic [1:0][5:0]  copy_length;

    logic             assembly_token_valid;
    logic             assembly_token_ready;
    logic [2:0]       assembly_token_kind;
    logic [1:0]       assembly_token_vertex_count;
    logic [2:0][4:0]  assembly_token_slot;
    logic [13:0]      assembly_token_primitive_id;
    logic [7:0]       assembly_token_counter;
    logic [7:0]       assembly_token_status;
    logic             assembly_token_replay;
    logic             replay_clearing;

    logic             token_valid;
    logic             token_ready;
    logic [2:0]       token_kind;
    logic [1:0]       token_vertex_count;
    logic [2:0][4:0]  token_slot;
    logic [13:0]      token_primitive_id;
    logic             token_skip;
    logic [7:0]       token_counter;
    logic [7:0]       token_status;

    logic [7:0]       window_read_enable;
    logic [7:0][6:0]  window_read_address;
    logic [7:0][63:0] window_read_data;
    logic [2:0]       slot_release_valid;
    logic [2:0][4:0]  slot_release_slot;

    logic             end_done;

    logic [3:0][39:2]          buffer_base;
    logic [3:0][31:2]          buffer_size;
    logic [3:0][11:2]          buffer_stride;
    logic [3:0]                buffer_used;
    logic [3:1][6:0]           component_start;
    logic [6:0]                component_count;
    logic                      bad_declaration;
    logic [11:0][7:0]          schedule_word_valid;
    logic [11:0][7:0][1:0]     schedule_vertex;
    logic [11:0][7:0][4:0]     schedule_word;
    logic [11:0][7:0][1:0]     schedule_word_high;
    logic [11:0][2:0]          schedule_rotation;
    logic [2:0][3:0]           schedule_last_step;

    logic                      stall_next;
    logic                      pack_valid;
    logic                      pack_marker;
    logic [2:0]                pack_marker_kind;
    logic [7:0]                pack_marker_counter;
    logic [47:0]               pack_marker_value;
    logic [3:0][15:0][31:0]    pack_data;
    logic [3:0][15:0]          pack_first_mask;
    logic [3:0][15:0]          pack_rest_mask;
    logic [3:0]                pack_break;
    logic [3:0]                pack_new_entry;
    logic [3:0][6:0]           pack_skip;
    logic [3:0][1:0]           pack_completions;
    logic                      pack_next_valid;
    logic [3:0][1:0]           pack_next_completions;
    logic                      marker_credit_return;

    logic                      marker_valid;
    logic [2:0]                marker_kind;
    logic [7:0]                marker_counter;
    logic [47:0]               marker_value;
    logic [3:0][5:0]           entry_committed;
    logic [3:0]                entry_pending;
    logic [3:0][4:0]           scan_entry;
    logic [3:0][6:0]           scan_skip;
    logic [3:0]                scan_first;
    logic                      read_valid;
    logic [1:0]                read_buffer;
    logic [4:0]                read_entry;
`ifdef TFW_GRADE_1G5
    logic [1:0]                read_bank_valid;
`endif
    logic [15:0]               read_dword_valid;
    logic [1:0][511:0]         read_data;

    // INTAKE
    tfw_intake u_intake (
        .clock              (gpu_clk),
        .reset              (reset_intake),
        .port_reset         (reset_pin),
        .scan_enable        (scan_en),
        .vary_valid         (vary_valid),
        .vary_data          (vary_data),
        .vary_slot          (vary_slot),
        .vary_last          (vary_last),
        .vary_ready         (vary_ready),
        .capture_open       (capture_open),
        .status_clear       (status_clear),
        .bad_vertex         (bad_vertex),
        .word_accepted      (word_accepted),
        .word_done          (word_done),
        .word_slots         (word_slots),
        .use_valid          (use_valid),
        .use_slot           (use_slot),
        .held_valid         (held_valid),
        .held_slot          (held_slot),
        .pending_slots      (pending_slots),
        .pending_any        (pending_any),
        .capture_mask       (capture_mask),
        .copy_position      (copy_position),
        .copy_length        (copy_length),
        .window_read_enable (window_read_enable),
        .window_read_address(window_read_address),
        .window_read_data   (window_read_data),
        .slot_release_valid (slot_release_valid),
        .slot_release_slot  (slot_release_slot)
    );

    // ASSEMBLY
    tfw_assembly u_assembly (
        .clock                (gpu_clk),
        .reset                (reset_assembly),
        .port_reset           (reset_pin),
        .scan_enable          (scan_en),
        .topo_valid           (topo_valid),
        .topo_data            (topo_data),
        .topo_ready           (topo_ready),
        .capture_open         (capture_open),
        .status_clear         (status_clear),
        .bad_vertex           (bad_vertex),
        .word_accepted        (word_accepted),
        .word_done            (word_done),
        .word_slots           (word_slots),
        .use_valid            (use_valid),
        .use_slot             (use_slot),
        .held_valid           (held_valid),
        .held_slot            (held_slot),
        .pending_slots        (pending_slots),
        .pending_any          (pending_any),
        .config_write_valid   (config_write_valid),
        .config_write_register(config_write_register),
        .config_write_value   (config_write_value),
        .layout_ready         (layout_ready),
        .token_valid          (assembly_token_valid),
        .token_ready          (assembly_token_ready),
        .token_kind           (assembly_token_kind),
        .token_vertex_count   (assembly_token_vertex_count),
        .token_slot           (assembly_token_slot),
        .token_primitive_id   (assembly_token_primitive_id),
        .token_counter        (assembly_token_counter),
        .token_status         (assembly_token_status),
        .token_replay         (assembly_token_replay),
        .replay_clearing      (replay_clearing),
        .end_done             (end_done)
    );

    // CONFIGURATION
    // The intake places words by the copy positions and lengths alone, so it
    // does not take the vertex word count.
    /* verilator lint_off PINCONNECTEMPTY */
    tfw_config u_config (
        .clock                (gpu_clk),
        .reset                (reset_config),
        .scan_enable          (scan_en),
        .config_write_valid   (config_write_valid),
        .config_write_register(config_write_register),
        .config_write_value   (config_write_value),
        .layout_ready         (layout_ready),
        .capture_mask         (capture_mask),
        .vertex_words         (),
        .copy_position        (copy_position),
        .copy_length          (copy_length),
        .buffer_base          (buffer_base),
        .buffer_size          (buffer_size),
        .buffer_stride        (buffer_stride),
        .buffer_used          (buffer_used),
        .component_start      (component_start),
        .component_count      (component_count),
        .bad_declaration      (bad_declaration),
        .schedule_word_valid  (schedule_word_valid),
        .schedule_vertex      (schedule_vertex),
        .schedule_word        (schedule_word),
        .schedule_word_high   (schedule_word_high),
        .schedule_rotation    (schedule_rotation),
        .schedule_last_step   (schedule_last_step)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // REPLAY
    tfw_replay u_replay (
        .clock                       (gpu_clk),
        .reset                       (reset_replay),
        .scan_enable                 (scan_en),
        .assembly_token_valid        (assembly_token_valid),
        .assembly_token_ready        (assembly_token_ready),
        .assembly_token_kind         (assembly_token_kind),
        .assembly_token_vertex_count (assembly_token_vertex_count),
        .assembly_token_slot         (assembly_token_slot),
        .assembly_token_primitive_id (assembly_token_primitive_id),
        .assembly_token_counter      (assembly_token_counter),
        .assembly_token_status       (assembly_token_status),
        .assembly_token_replay       (assembly_token_replay),
        .replay_clearing             (replay_clearing),
        .token_valid                 (token_valid),
        .token_ready                 (token_ready),
        .token_kind                  (token_kind),
        .token_vertex_count          (token_vertex_count),
        .token_slot                  (token_slot),
        .token_primitive_id          (token_primitive_id),
        .token_skip                  (token_skip),
        .token_counter               (token_counter),
        .token_status                (token_status)
    );

    // PACK
    tfw_pack #(
        .LANES(LANES)
    ) u_pack (
        .clock                (gpu_clk),
        .reset                (reset_pack),
        .scan_enable          (scan_en),
        .token_valid          (token_valid),
        .token_ready          (token_ready),
        .token_kind           (token_kind),
        .token_vertex_count   (token_vertex_count),
        .token_slot           (token_slot),
        .token_primitive_id   (token_primitive_id),
        .token_skip           (token_skip),
        .token_counter        (token_counter),
        .token_status         (token_status),
        .buffer_base          (buffer_base),
        .buffer_size          (buffer_size),
        .buffer_stride        (buffer_stride),
        .buffer_used          (buffer_used),
        .component_start      (component_start),
        .component_count      (component_count),
        .bad_declaration      (bad_declaration),
        .schedule_word_valid  (schedule_word_valid),
        .schedule_vertex      (schedule_vertex),
        .schedule_word        (schedule_word),
        .schedule_word_high   (schedule_word_high),
        .schedule_rotation    (schedule_rotation),
        .schedule_last_step   (schedule_last_step),
        .window_read_enable   (window_read_enable),
        .window_read_address  (window_read_address),
        .window_read_data     (window_read_data),
        .slot_release_valid   (slot_release_valid),
        .slot_release_slot    (slot_release_slot),
        .stall_next           (stall_next),
        .pack_valid           (pack_valid),
        .pack_marker          (pack_marker),
        .pack_marker_kind     (pack_marker_kind),
        .pack_marker_counter  (pack_marker_counter),
        .pack_marker_value    (pack_marker_value),
        .pack_data            (pack_data),
        .pack_first_mask      (pack_first_mask),
        .pack_rest_mask       (pack_rest_mask),
        .pack_break           (pack_break),
        .pack_new_entry       (pack_new_entry),
        .pack_skip            (pack_skip),
        .pack_completions     (pack_completions),
        .pack_next_valid      (pack_next_valid),
        .pack_next_completions(pack_next_completions),
        .marker_credit_return (marker_credit_return)
    );

    // QUEUE
    tfw_queue u_queue (
        .clock                (gpu_clk),
        .reset                (reset_queue),
        .scan_enable          (scan_en),
        .stall_next           (stall_next),
        .pack_valid           (pack_valid),
        .pack_marker          (pack_marker),
        .pack_marker_kind     (pack_marker_kind),
        .pack_marker_counter  (pack_marker_counter),
        .pack_marker_value    (pack_marker_value),
        .pack_data            (pack_data),
        .pack_first_mask      (pack_first_mask),
        .pack_rest_mask       (pack_rest_mask),
        .pack_break           (pack_break),
        .pack_new_entry       (pack_new_entry),
        .pack_skip            (pack_skip),
        .pack_completions     (pack_completions),
        .pack_next_valid      (pack_next_valid),
        .pack_next_completions(pack_next_completions),
        .marker_valid         (marker_valid),
        .marker_kind          (marker_kind),
        .marker_counter       (marker_counter),
        .marker_value         (marker_value),
        .entry_committed      (entry_committed),
        .entry_pending        (entry_pending),
        .scan_entry           (scan_entry),
        .scan_skip            (scan_skip),
        .scan_first           (scan_first),
        .read_valid           (read_valid),
        .read_buffer          (read_buffer),
        .read_entry           (read_entry),
`ifdef TFW_GRADE_1G5
        .read_bank_valid      (read_bank_valid),
`endif
        .read_dword_valid     (read_dword_valid),
        .read_data            (read_data)
    );

    // WRITE-OUT
    tfw_writeout u_writeout (
        .clock               (gpu_clk),
        .reset               (reset_writeout),
        .port_reset          (reset_pin),
        .pin_reset           (!gpu_rst_n),
        .scan_enable         (scan_en),
        .buffer_base         (buffer_base),
        .marker_valid        (marker_valid),
        .marker_kind         (marker_kind),
        .marker_counter      (marker_counter),
        .marker_value        (marker_value),
        .entry_committed     (entry_committed),
        .entry_pending       (entry_pending),
        .scan_entry          (scan_entry),
        .scan_skip           (scan_skip),
        .scan_first          (scan_first),
        .read_valid          (read_valid),
        .read_buffer         (read_buffer),
        .read_entry          (read_entry),
`ifdef TFW_GRADE_1G5
        .read_bank_valid     (read_bank_valid),
`endif
        .read_dword_valid    (read_dword_valid),
        .read_data           (read_data),
        .marker_credit_return(marker_credit_return),
        .end_done            (end_done),
        .axi_awvalid         (axi_awvalid),
        .axi_awready         (axi_awready),
        .axi_awaddr          (axi_awaddr),
        .axi_awlen           (axi_awlen),
        .axi_awsize          (axi_awsize),
        .axi_awburst         (axi_awburst),
        .axi_awid            (axi_awid),
        .axi_awcache         (axi_awcache),
        .axi_awprot          (axi_awprot),
        .axi_wvalid          (axi_wvalid),
        .axi_wready          (axi_wready),
        .axi_wdata           (axi_wdata),
        .axi_wstrb           (axi_wstrb),
        .axi_wlast           (axi_wlast),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (axi_bready),
        .axi_bresp           (axi_bresp),
        .axi_bid             (axi_bid),
        .resp_valid          (resp_valid),
        .resp_ready          (resp_ready),
        .resp_data           (resp_data)
    );

    // LATENCY CHECK
    // An index word taken while nothing is in flight, whose first step forms
    // a primitive, must put that primitive into a collecting register on the
    // eleventh edge after its acceptance at the latest. A word taken while the
    // replay bits are being cleared waits for the clear, so it starts no
    // check. A stall, a replay skip, a loss to overflow or a reset in that
    // time leaves the check without a verdict.
    let quiet_accept = topo_valid && topo_ready && !replay_clearing && pending_any == 4'h0
        && !u_assembly.head_valid && u_assembly.skid_valid == 2'b00 && !assembly_token_valid
        && u_replay.queue_valid == '0 && !u_replay.lookup_valid && !token_valid
        && !u_pack.busy && u_pack.held_valid == 3'b000 && !u_pack.a_valid && !u_pack.c1_valid
        && !u_pack.c2_valid && !u_pack.c3_valid && !u_pack.c4_valid && !pack_valid && !stall_next;

    let queue_write = (u_queue.absorb && !pack_marker && (pack_first_mask != '0 || pack_rest_mask != '0))
        || u_pack.accept_skip || u_pack.accept_lost || stall_next || reset_pack;

    index_to_queue_write: assert property (@(posedge gpu_clk) disable iff (reset_pack)
        $past(u_assembly.emit_primitive && $past(quiet_accept), 10)
        |-> queue_write || $past(queue_write, 1) || $past(queue_write, 2) || $past(queue_write, 3)
            || $past(queue_write, 4) || $past(queue_write, 5) || $past(queue_write, 6)
            || $past(queue_write, 7) || $past(queue_write, 8) || $past(queue_write, 9)
            || $past(queue_write, 10));

endmodule
