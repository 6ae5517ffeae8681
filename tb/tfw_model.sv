`timescale 1ns/1ps

package tfw_model_pkg;

    // TOPOLOGY WORD TYPES
    localparam int WORD_INDEX  = 1;
    localparam int WORD_DRAW   = 2;
    localparam int WORD_BATCH  = 3;
    localparam int WORD_CONFIG = 4;
    localparam int WORD_BEGIN  = 5;
    localparam int WORD_END    = 6;
    localparam int WORD_QUERY  = 7;

    // TOPOLOGIES
    localparam int POINTS         = 0;
    localparam int LINE_LIST      = 1;
    localparam int LINE_STRIP     = 2;
    localparam int TRIANGLE_LIST  = 3;
    localparam int TRIANGLE_STRIP = 4;
    localparam int TRIANGLE_FAN   = 5;

    // CONFIGURATION REGISTERS
    localparam int REGISTER_BASE       = 8'h00;
    localparam int REGISTER_SIZE       = 8'h04;
    localparam int REGISTER_STRIDE     = 8'h08;
    localparam int REGISTER_MASK_LOW   = 8'h0C;
    localparam int REGISTER_MASK_HIGH  = 8'h0D;
    localparam int REGISTER_COMPONENTS = 8'h0E;

    // COUNTERS
    localparam int COUNTER_GENERATED = 8'h00;
    localparam int COUNTER_WRITTEN   = 8'h01;
    localparam int COUNTER_SKIPPED   = 8'h02;
    localparam int COUNTER_OFFSET    = 8'h04;
    localparam int COUNTER_STATUS    = 8'h08;

    // STATUS BITS
    localparam int STATUS_OVERFLOW          = 0;
    localparam int STATUS_CONFIG_IN_CAPTURE = 1;
    localparam int STATUS_BAD_WORD          = 2;
    localparam int STATUS_BAD_DECLARATION   = 3;
    localparam int STATUS_BAD_VERTEX        = 4;
    localparam int STATUS_AXI_ERROR         = 5;
    localparam int STATUS_CAPTURE_OPEN      = 7;

    localparam int RESPONSE_QUERY = 1;
    localparam int RESPONSE_END   = 2;
    localparam int BATCH_SIZE     = 16384;

    // Error bits are raised by the varying and B channels, which run beside the
    // topology stream, so a query taken within this many cycles of the event may
    // report either value.
    localparam int EVENT_MARGIN = 4;

    // WORD BUILDERS
    function automatic bit [63:0] index_word(int slots[$], bit restarts[$] = {});
        bit [63:0] word = 0;
        word[63:60] = WORD_INDEX;
        word[59:56] = slots.size();
        foreach (slots[i]) begin
            word[5*i +: 5] = slots[i];
            if (i < restarts.size())
                word[48 + i] = restarts[i];
        end
        return word;
    endfunction

    function automatic bit [63:0] draw_word(int topology, bit [31:0] draw_id);
        bit [63:0] word = 0;
        word[63:60] = WORD_DRAW;
        word[58:56] = topology;
        word[31:0] = draw_id;
        return word;
    endfunction

    function automatic bit [63:0] batch_word(bit replay);
        bit [63:0] word = 0;
        word[63:60] = WORD_BATCH;
        word[56] = replay;
        return word;
    endfunction

    function automatic bit [63:0] config_word(int register, bit [47:0] value);
        bit [63:0] word = 0;
        word[63:60] = WORD_CONFIG;
        word[55:48] = register;
        word[47:0] = value;
        return word;
    endfunction

    function automatic bit [63:0] begin_word();
        return {4'(WORD_BEGIN), 60'd0};
    endfunction

    function automatic bit [63:0] end_word();
        return {4'(WORD_END), 60'd0};
    endfunction

    function automatic bit [63:0] query_word(int counter);
        bit [63:0] word = 0;
        word[63:60] = WORD_QUERY;
        word[55:48] = counter;
        return word;
    endfunction

    // RANDOM NUMBERS
    // An own generator keeps every run identical in both simulators.
    class random_source;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
            if (state == 0)
                state = 1;
        endfunction

        function longint unsigned next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state;
        endfunction

        function int below(int limit);
            if (limit <= 1)
                return 0;
            return int'(next() % longint'(limit));
        endfunction

        function int between(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function bit [31:0] word32();
            return next() >> 16;
        endfunction
    endclass

    // VERTICES AND PRIMITIVES
    class vertex;
        int slot;
        int serial;
        bit [31:0] component[64];
        bit [63:0] delivered;

        function new(int slot, int serial);
            this.slot = slot;
            this.serial = serial;
            delivered = 0;
        endfunction
    endclass

    class primitive_record;
        int count;
        vertex corner[3];
        int id;

        function new(int count, vertex first, vertex second, vertex third);
            this.count = count;
            corner[0] = first;
            corner[1] = second;
            corner[2] = third;
        endfunction
    endclass

    // PRIMITIVE ASSEMBLY
    // Shared by the tiler, which asks which slots are held, and by the model.
    class assembler;
        int topology;
        vertex held[$];
        int strip_index;

        function void discard();
            held.delete();
            strip_index = 0;
        endfunction

        function void select(int code);
            topology = (code > TRIANGLE_FAN) ? POINTS : code;
            discard();
        endfunction

        function bit holds(int slot);
            foreach (held[i])
                if (held[i].slot == slot)
                    return 1;
            return 0;
        endfunction

        function primitive_record add(vertex next_vertex);
            primitive_record formed = null;
            case (topology)
                POINTS:
                    formed = new(1, next_vertex, null, null);
                LINE_LIST:
                    if (held.size() == 0)
                        held.push_back(next_vertex);
                    else begin
                        formed = new(2, held[0], next_vertex, null);
                        held.delete();
                    end
                LINE_STRIP:
                    if (held.size() == 0)
                        held.push_back(next_vertex);
                    else begin
                        formed = new(2, held[0], next_vertex, null);
                        held[0] = next_vertex;
                    end
                TRIANGLE_LIST:
                    if (held.size() < 2)
                        held.push_back(next_vertex);
                    else begin
                        formed = new(3, held[0], held[1], next_vertex);
                        held.delete();
                    end
                TRIANGLE_STRIP:
                    if (held.size() < 2)
                        held.push_back(next_vertex);
                    else begin
                        if (strip_index % 2 == 0)
                            formed = new(3, held[0], held[1], next_vertex);
                        else
                            formed = new(3, held[1], held[0], next_vertex);
                        strip_index++;
                        held[0] = held[1];
                        held[1] = next_vertex;
                    end
                default:
                    if (held.size() < 2)
                        held.push_back(next_vertex);
                    else begin
                        formed = new(3, held[0], held[1], next_vertex);
                        held[1] = next_vertex;
                    end
            endcase
            return formed;
        endfunction
    endclass

    // EXPECTATIONS
    typedef struct {
        bit [31:0] data;
        bit        known;
        int        owner;
    } expected_dword_t;

    typedef struct {
        bit [63:0] value;
        bit        is_end;
        bit        is_status;
        int        accept_cycle;
        int        capture;
        bit [7:0]  status;
        string     what;
    } expected_response_t;

    typedef struct {
        int        buffer;
        bit [39:0] address;
        int        length;
        int        beats_done;
    } burst_t;

    // A W beat taken before its burst's AW transfer, which AXI4 allows.
    typedef struct {
        int         cycle;
        bit [511:0] data;
        bit [63:0]  strobe;
        bit         last;
    } w_beat_t;

    // REFERENCE MODEL
    class tfw_model;
        // configuration registers
        bit [39:0] base[4];
        bit [31:0] size[4];
        bit [11:0] stride[4];
        bit [31:0] mask_low;
        bit [31:0] mask_high;
        int        count[4];

        // declaration of the open or last capture
        bit [63:0] capture_mask;
        int        component_of[64];
        int        first_of[4];
        int        captured;
        bit [39:0] capture_base[4];
        bit [31:0] capture_size[4];
        bit [11:0] capture_stride[4];
        int        capture_count[4];

        // capture state and counters
        bit        capture_open;
        int        capture_serial;
        bit [31:0] generated;
        bit [31:0] written;
        bit [31:0] skipped;
        bit [31:0] offset[4];
        bit [7:0]  status;
        int        bad_vertex_cycle;
        int        axi_error_cycle;

        // batch
        bit        replay_bit[BATCH_SIZE];
        int        primitive_id;

        // window and intake
        assembler  assembly;
        vertex     window[32];
        vertex     incoming;
        int        incoming_beats;
        int        vertex_serial;

        // writes still owed to L2, by buffer and dword address
        expected_dword_t expected[longint unsigned];
        int        owed[4];
        int        primitive_serial;
        int        primitive_left[int];
        int        primitive_done[int];
        int        capture_first[int];             // first written primitive of each capture
        expected_response_t responses[$];

        // AXI bookkeeping
        burst_t    bursts[$];
        w_beat_t   early_beats[$];                  // W beats waiting for their burst's AW transfer
        int        outstanding[4];
        bit        end_pending;
        int        end_accept_cycle;
        int        ends_acknowledged;
        longint    dwords_written;

        // findings
        int        failures;
        string     first_failure;
        string     notes[$];

        function new();
            assembly = new();
            reset();
        endfunction

        function void fail(string message);
            failures++;
            if (failures == 1)
                first_failure = message;
        endfunction

        // A reading the interface note leaves open is printed once, not failed.
        function void note(string message);
            foreach (notes[i])
                if (notes[i] == message)
                    return;
            notes.push_back(message);
            $display("NOTE: %s", message);
        endfunction

        function void reset();
            foreach (base[b]) begin
                base[b] = 0;
                size[b] = 0;
                stride[b] = 0;
                count[b] = 0;
                offset[b] = 0;
                outstanding[b] = 0;
                owed[b] = 0;
                capture_base[b] = 0;
                capture_size[b] = 0;
                capture_stride[b] = 0;
                capture_count[b] = 0;
                first_of[b] = 0;
            end
            mask_low = 0;
            mask_high = 0;
            capture_mask = 0;
            captured = 0;
            capture_open = 0;
            generated = 0;
            written = 0;
            skipped = 0;
            status = 0;
            bad_vertex_cycle = -1;
            axi_error_cycle = -1;
            foreach (replay_bit[i])
                replay_bit[i] = 0;
            primitive_id = 0;
            assembly.select(POINTS);
            foreach (window[s])
                window[s] = null;
            incoming = null;
            incoming_beats = 0;
            expected.delete();
            responses.delete();
            bursts.delete();
            early_beats.delete();
            end_pending = 0;
        endfunction

        // VARYING CHANNEL
        function void vary_beat(int cycle, bit [4:0] slot, bit [255:0] data, bit last);
            if (!capture_open)
                fail($sformatf("varying beat accepted outside a capture (slot %0d)", slot));
            if (incoming == null) begin
                incoming = new(slot, vertex_serial++);
                incoming_beats = 0;
            end
            if (incoming_beats < 8) begin
                for (int c = 0; c < 8; c++) begin
                    incoming.component[8 * incoming_beats + c] = data[32 * c +: 32];
                    incoming.delivered[8 * incoming_beats + c] = 1;
                end
            end else if (bad_vertex_cycle < 0) begin
                bad_vertex_cycle = cycle;
            end
            incoming_beats++;
            if (last) begin
                window[incoming.slot] = incoming;
                incoming = null;
            end
        endfunction

        // TOPOLOGY CHANNEL
        function void topo_word(int cycle, bit [63:0] word);
            int kind = word[63:60];
            if (end_pending && (expected.size() != 0 || busy_axi()))
                fail("topology word accepted before the end's writes and responses completed");
            end_pending = 0;
            case (kind)
                WORD_INDEX:  index(word);
                WORD_DRAW:   draw(word);
                WORD_BATCH:  batch(word);
                WORD_CONFIG: configure(word);
                WORD_BEGIN:  open_capture();
                WORD_END:    close_capture(cycle);
                WORD_QUERY:  query(cycle, word[55:48]);
                default:     status[STATUS_BAD_WORD] = 1;
            endcase
        endfunction

        function bit busy_axi();
            foreach (outstanding[b])
                if (outstanding[b] != 0)
                    return 1;
            return bursts.size() != 0 || early_beats.size() != 0;
        endfunction

        function void index(bit [63:0] word);
            int slots = word[59:56];
            if (!capture_open || slots == 0 || slots > 8) begin
                status[STATUS_BAD_WORD] = 1;
                return;
            end
            for (int i = 0; i < slots; i++) begin
                int slot = word[5 * i +: 5];
                primitive_record formed;
                if (word[48 + i])
                    assembly.discard();
                if (window[slot] == null) begin
                    fail($sformatf("bench: slot %0d referenced before any vertex was written to it", slot));
                    return;
                end
                formed = assembly.add(window[slot]);
                if (formed != null)
                    capture_primitive(formed);
            end
        endfunction

        function void draw(bit [63:0] word);
            int topology = word[58:56];
            if (!capture_open) begin
                status[STATUS_BAD_WORD] = 1;
                return;
            end
            if (topology > TRIANGLE_FAN)
                status[STATUS_BAD_WORD] = 1;
            assembly.select(topology);
        endfunction

        function void batch(bit [63:0] word);
            if (!capture_open) begin
                status[STATUS_BAD_WORD] = 1;
                return;
            end
            primitive_id = 0;
            if (!word[56])
                foreach (replay_bit[i])
                    replay_bit[i] = 0;
        endfunction

        function void configure(bit [63:0] word);
            int register = word[55:48];
            bit [47:0] value = word[47:0];
            if (capture_open) begin
                status[STATUS_CONFIG_IN_CAPTURE] = 1;
                return;
            end
            if (register < 4)
                base[register] = {value[39:2], 2'b00};
            else if (register < 8)
                size[register - 4] = {value[31:2], 2'b00};
            else if (register < 12)
                stride[register - 8] = {value[11:2], 2'b00};
            else if (register == REGISTER_MASK_LOW)
                mask_low = value[31:0];
            else if (register == REGISTER_MASK_HIGH)
                mask_high = value[31:0];
            else if (register == REGISTER_COMPONENTS)
                for (int b = 0; b < 4; b++)
                    count[b] = value[7 * b +: 7];
            else
                note($sformatf("a config word to undefined register 0x%02h was sent", register));
        endfunction

        function void open_capture();
            int total = 0;
            int n = 0;
            bit bad = 0;
            capture_mask = {mask_high, mask_low};
            for (int c = 0; c < 64; c++)
                if (capture_mask[c])
                    component_of[n++] = c;
            captured = n;
            for (int b = 0; b < 4; b++) begin
                first_of[b] = total;
                total += count[b];
                capture_base[b] = base[b];
                capture_size[b] = size[b];
                capture_stride[b] = stride[b];
                capture_count[b] = count[b];
                if (count[b] > 0 && int'(stride[b]) < 4 * count[b])
                    bad = 1;
                offset[b] = 0;
            end
            if (n == 0 || total != n)
                bad = 1;
            capture_open = 1;
            capture_serial++;
            capture_first[capture_serial] = primitive_serial;
            generated = 0;
            written = 0;
            skipped = 0;
            status = 0;
            status[STATUS_BAD_DECLARATION] = bad;
            bad_vertex_cycle = -1;
            axi_error_cycle = -1;
            foreach (window[s])
                window[s] = null;
        endfunction

        function void close_capture(int cycle);
            expected_response_t response;
            if (!capture_open)
                note("an end word was sent outside a capture");
            assembly.discard();
            capture_open = 0;
            end_pending = 1;
            end_accept_cycle = cycle;
            response.value = {4'(RESPONSE_END), 12'd0, 16'd0, written};
            response.is_end = 1;
            response.is_status = 1;
            response.accept_cycle = cycle;
            response.capture = capture_serial;
            response.status = status;
            response.what = "end acknowledgement";
            responses.push_back(response);
        endfunction

        function void query(int cycle, int counter);
            expected_response_t response;
            bit [47:0] value = 0;
            response.is_end = 0;
            response.is_status = 0;
            response.accept_cycle = cycle;
            response.capture = capture_serial;
            response.status = status;
            response.what = $sformatf("query of counter 0x%02h", counter);
            if (counter == COUNTER_GENERATED)
                value = generated;
            else if (counter == COUNTER_WRITTEN)
                value = written;
            else if (counter == COUNTER_SKIPPED)
                value = skipped;
            else if (counter >= COUNTER_OFFSET && counter < COUNTER_OFFSET + 4)
                value = offset[counter - COUNTER_OFFSET];
            else if (counter == COUNTER_STATUS) begin
                response.is_status = 1;
                response.status[STATUS_CAPTURE_OPEN] = capture_open;
            end else
                status[STATUS_BAD_WORD] = 1;
            response.value = {4'(RESPONSE_QUERY), 4'd0, 8'(counter), value};
            responses.push_back(response);
        endfunction

        // PRIMITIVES
        virtual function void capture_primitive(primitive_record formed);
            bit fits = 1;
            formed.id = primitive_id;
            primitive_id = (primitive_id + 1) % BATCH_SIZE;
            if (replay_bit[formed.id]) begin
                skipped++;
                return;
            end
            replay_bit[formed.id] = 1;
            generated++;
            if (status[STATUS_BAD_DECLARATION] || status[STATUS_OVERFLOW])
                return;
            for (int b = 0; b < 4; b++)
                if (capture_count[b] > 0
                    && longint'(offset[b]) + longint'(formed.count) * longint'(capture_stride[b])
                       > longint'(capture_size[b]))
                    fits = 0;
            if (!fits) begin
                status[STATUS_OVERFLOW] = 1;
                return;
            end
            primitive_left[primitive_serial] = 0;
            for (int k = 0; k < formed.count; k++)
                for (int b = 0; b < 4; b++)
                    for (int j = 0; j < capture_count[b]; j++) begin
                        bit [39:0] address = capture_base[b] + offset[b] + k * capture_stride[b] + 4 * j;
                        int component = component_of[first_of[b] + j];
                        expect_dword(b, address, formed.corner[k].component[component],
                                     formed.corner[k].delivered[component]);
                    end
            if (primitive_left[primitive_serial] == 0)
                primitive_done[primitive_serial] = 0;
            primitive_serial++;
            for (int b = 0; b < 4; b++)
                if (capture_count[b] > 0)
                    offset[b] += formed.count * capture_stride[b];
            written++;
        endfunction

        function longint unsigned dword_key(int buffer, bit [39:0] address);
            return (longint'(buffer) << 38) | longint'(address[39:2]);
        endfunction

        virtual function void expect_dword(int buffer, bit [39:0] address, bit [31:0] data, bit known);
            longint unsigned key = dword_key(buffer, address);
            expected_dword_t entry;
            if (expected.exists(key)) begin
                fail($sformatf("bench: buffer %0d address 0x%010h expected twice", buffer, address));
                return;
            end
            entry.data = data;
            entry.known = known;
            entry.owner = primitive_serial;
            expected[key] = entry;
            owed[buffer]++;
            primitive_left[primitive_serial]++;
        endfunction

        // AXI CHANNELS
        function void aw_transfer(int cycle, bit [39:0] address, bit [7:0] length, bit [2:0] beat_size,
                                  bit [1:0] burst_kind, bit [1:0] id, bit [3:0] cache, bit [2:0] protection);
            burst_t burst;
            if (beat_size != 6)
                fail($sformatf("awsize %0d, not 6", beat_size));
            if (burst_kind != 2'b01)
                fail($sformatf("awburst %0d, not INCR", burst_kind));
            if (cache != 4'b0011)
                fail($sformatf("awcache %04b, not 0011", cache));
            if (protection != 3'b000)
                fail($sformatf("awprot %03b, not 000", protection));
            if (address[5:0] != 0)
                fail($sformatf("awaddr 0x%010h is not 64-byte aligned", address));
            if (length > 15)
                fail($sformatf("burst of %0d beats, above 16", length + 1));
            if (int'(address[11:0]) + 64 * (int'(length) + 1) > 4096)
                fail($sformatf("burst at 0x%010h of %0d beats crosses a 4 KB boundary", address, length + 1));
            if (capture_count[id] == 0)
                fail($sformatf("burst for buffer %0d, which the capture does not use", id));
            if (owed[id] == 0)
                fail($sformatf("burst for buffer %0d at 0x%010h with no write owed", id, address));
            outstanding[id]++;
            if (outstanding[id] > 8)
                fail($sformatf("%0d bursts outstanding for buffer %0d", outstanding[id], id));
            burst.buffer = id;
            burst.address = address;
            burst.length = length;
            burst.beats_done = 0;
            bursts.push_back(burst);
            // Beats taken before this transfer belong to this burst, in order. Any left over were
            // taken while this burst still held the address channel, before their own address
            // was offered.
            while (early_beats.size() > 0 && bursts.size() > 0) begin
                w_beat_t beat = early_beats.pop_front();
                void'(w_transfer(beat.cycle, beat.data, beat.strobe, beat.last));
            end
            if (early_beats.size() > 0)
                fail($sformatf("%0d W beats of a later burst sent before its address was offered",
                               early_beats.size()));
        endfunction

        // Returns the buffer of a completed burst, or -1.
        function int w_transfer(int cycle, bit [511:0] data, bit [63:0] strobe, bit last);
            burst_t burst;
            bit [39:0] block;
            int finished = -1;
            if (bursts.size() == 0) begin
                w_beat_t beat;
                beat.cycle = cycle;
                beat.data = data;
                beat.strobe = strobe;
                beat.last = last;
                early_beats.push_back(beat);
                return -1;
            end
            burst = bursts[0];
            block = burst.address + 64 * burst.beats_done;
            if (last != (burst.beats_done == burst.length))
                fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst", last, burst.beats_done + 1,
                               burst.length + 1));
            if (strobe == 0) begin
                if (component_block(burst.buffer, block))
                    fail($sformatf("beat with no strobe at 0x%010h of buffer %0d, a block that holds components",
                                   block, burst.buffer));
            end
            for (int d = 0; d < 16; d++) begin
                bit [3:0] lanes = strobe[4 * d +: 4];
                if (lanes == 0)
                    continue;
                if (lanes != 4'hF)
                    fail($sformatf("partial dword strobe %04b at 0x%010h", lanes, block + 4 * d));
                check_dword(cycle, burst.buffer, block + 4 * d, data[32 * d +: 32]);
            end
            bursts[0].beats_done++;
            if (last || burst.beats_done == burst.length) begin
                finished = burst.buffer;
                void'(bursts.pop_front());
            end
            return finished;
        endfunction

        function void check_dword(int cycle, int buffer, bit [39:0] address, bit [31:0] data);
            longint unsigned key = dword_key(buffer, address);
            expected_dword_t entry;
            if (!expected.exists(key)) begin
                fail($sformatf("unexpected write to buffer %0d address 0x%010h (data 0x%08h)", buffer, address, data));
                return;
            end
            entry = expected[key];
            if (entry.known && entry.data != data)
                fail($sformatf("buffer %0d address 0x%010h: data 0x%08h, expected 0x%08h", buffer, address, data,
                               entry.data));
            expected.delete(key);
            owed[buffer]--;
            dwords_written++;
            primitive_left[entry.owner]--;
            if (primitive_left[entry.owner] == 0)
                primitive_done[entry.owner] = cycle;
        endfunction

        // True when the 64-byte block holds a component position of a vertex
        // already written to the buffer in this capture.
        function bit component_block(int buffer, bit [39:0] block);
            longint stride_bytes = capture_stride[buffer];
            longint width = 4 * capture_count[buffer];
            longint relative = longint'(block) - longint'(capture_base[buffer]);
            longint vertices;
            if (stride_bytes == 0 || width == 0)
                return 0;
            vertices = longint'(offset[buffer]) / stride_bytes;
            for (longint m = (relative - width) / stride_bytes; m <= (relative + 63) / stride_bytes; m++) begin
                longint start = m * stride_bytes;
                if (m < 0 || m >= vertices)
                    continue;
                if (start < relative + 64 && start + width > relative)
                    return 1;
            end
            return 0;
        endfunction

        function void b_transfer(int cycle, bit [1:0] id, bit [1:0] response);
            if (outstanding[id] == 0)
                fail($sformatf("B response for buffer %0d with no burst outstanding", id));
            else
                outstanding[id]--;
            if (response != 0 && axi_error_cycle < 0)
                axi_error_cycle = cycle;
        endfunction

        // RESPONSE CHANNEL
        // Returns 1 for an end acknowledgement.
        function bit resp_transfer(int cycle, bit [63:0] data);
            expected_response_t response;
            bit [63:0] value;
            bit [63:0] care = '1;
            if (responses.size() == 0) begin
                fail($sformatf("unexpected response 0x%016h", data));
                return 0;
            end
            response = responses.pop_front();
            value = response.value;
            if (response.is_status) begin
                bit [7:0] final_status = response.status;
                int bad_vertex_at = bad_vertex_cycle;
                int axi_error_at = axi_error_cycle;
                if (response.capture != capture_serial) begin
                    bad_vertex_at = final_status[STATUS_BAD_VERTEX] ? 0 : -1;
                    axi_error_at = final_status[STATUS_AXI_ERROR] ? 0 : -1;
                end
                final_status[STATUS_BAD_VERTEX] = bad_vertex_at >= 0;
                final_status[STATUS_AXI_ERROR] = axi_error_at >= 0;
                if (!response.is_end) begin
                    if (bad_vertex_at >= 0 && bad_vertex_at + EVENT_MARGIN > response.accept_cycle)
                        care[STATUS_BAD_VERTEX] = 0;
                    if (axi_error_at >= 0 && axi_error_at + EVENT_MARGIN > response.accept_cycle)
                        care[STATUS_AXI_ERROR] = 0;
                end
                if (response.is_end) begin
                    final_status[STATUS_CAPTURE_OPEN] = 0;
                    value[47:40] = final_status;
                    if (data[40 + STATUS_CAPTURE_OPEN]) begin
                        note("the end acknowledgement reports the capture as open (status bit 7)");
                        care[40 + STATUS_CAPTURE_OPEN] = 0;
                    end
                end else
                    value[7:0] = final_status;
            end
            if (response.is_end) begin
                if (expected.size() != 0)
                    fail($sformatf("end acknowledged with %0d dwords still unwritten", expected.size()));
                if (busy_axi())
                    fail("end acknowledged with write responses outstanding");
            end
            if (data[59:56] != 0 || (response.is_end && data[39:32] != 0)) begin
                note("a response carries non-zero bits in a field the note leaves undefined");
                care[59:56] = 0;
                if (response.is_end)
                    care[39:32] = 0;
            end
            if ((data & care) != (value & care))
                fail($sformatf("%s: response 0x%016h, expected 0x%016h (compared bits 0x%016h)", response.what,
                               data, value, care));
            if (response.is_end)
                ends_acknowledged++;
            return response.is_end;
        endfunction

        // The end acknowledgement may be offered only once every write is done.
        function void resp_offer();
            if (responses.size() == 0 || !responses[0].is_end)
                return;
            if (expected.size() != 0)
                fail($sformatf("end acknowledgement offered with %0d dwords still unwritten", expected.size()));
            if (busy_axi())
                fail("end acknowledgement offered with write responses outstanding");
        endfunction

        function int responses_due();
            return responses.size();
        endfunction
    endclass

endpackage
