`timescale 1ns/1ps

package tfw_agents_pkg;

    import tfw_model_pkg::*;

    localparam int SLOT_EMPTY   = 0;
    localparam int SLOT_PENDING = 1;                  // written, not referenced yet
    localparam int SLOT_LIVE    = 2;

    class vary_item;
        vertex contents;
        int    beats;
        int    need_words;                            // topology words accepted before the first beat
        int    need_acks;                             // end acknowledgements received before the first beat
        int    gap;
        int    flag;
    endclass

    class topo_item;
        bit [63:0] word;
        int        need_vertices;                     // vertices fully accepted before the word
        int        gap;
        int        flag;
    endclass

    // TILER PLAN
    // Builds both streams in plan order and derives from the window rules
    // what each item must wait for, so that the drivers send every item as
    // early as the rules allow.
    class tiler_plan;
        random_source random;
        vary_item     vary[$];
        topo_item     topo[$];
        assembler     tracker;
        int           slot_state[32];
        int           slot_vertex[32];
        int           last_word[32];
        vertex        shadow[32];
        int           ends;
        bit           newest_first;
        int           beats;
        int           extra_beat_percent;
        int           next_gap;
        int           next_flag;
        int           topology;

        function new(random_source random);
            this.random = random;
            tracker = new();
            tracker.select(POINTS);
            foreach (slot_state[s]) begin
                slot_state[s] = SLOT_EMPTY;
                slot_vertex[s] = -1;
                last_word[s] = -1;
            end
            beats = 1;
        endfunction

        function topo_item put(bit [63:0] word);
            topo_item item = new();
            item.word = word;
            item.need_vertices = 0;
            item.gap = next_gap;
            item.flag = next_flag;
            next_gap = 0;
            next_flag = 0;
            topo.push_back(item);
            return item;
        endfunction

        function void mark_held(int word_index);
            foreach (tracker.held[i])
                last_word[tracker.held[i].slot] = word_index;
        endfunction

        // CONFIGURATION AND CAPTURES
        function void configure(int register, bit [47:0] value);
            void'(put(config_word(register, value)));
        endfunction

        function void declare(bit [63:0] mask, int counts[4], bit [39:0] bases[4], bit [31:0] sizes[4],
                              int strides[4]);
            int highest = 0;
            for (int b = 0; b < 4; b++) begin
                configure(REGISTER_BASE + b, bases[b]);
                configure(REGISTER_SIZE + b, sizes[b]);
                configure(REGISTER_STRIDE + b, strides[b]);
            end
            configure(REGISTER_MASK_LOW, mask[31:0]);
            configure(REGISTER_MASK_HIGH, mask[63:32]);
            configure(REGISTER_COMPONENTS, {20'd0, 7'(counts[3]), 7'(counts[2]), 7'(counts[1]), 7'(counts[0])});
            for (int c = 0; c < 64; c++)
                if (mask[c])
                    highest = c;
            beats = highest / 8 + 1;
        endfunction

        function void open();
            void'(put(begin_word()));
            foreach (slot_state[s])
                slot_state[s] = SLOT_EMPTY;
            tracker.discard();
        endfunction

        function void close();
            mark_held(topo.size());
            void'(put(end_word()));
            tracker.discard();
            ends++;
            foreach (slot_state[s])
                slot_state[s] = SLOT_EMPTY;
        endfunction

        function void draw(int code, bit [31:0] draw_id = 0);
            mark_held(topo.size());
            void'(put(draw_word(code, draw_id)));
            tracker.select(code);
            topology = tracker.topology;
        endfunction

        function void batch(bit replay);
            void'(put(batch_word(replay)));
        endfunction

        function void query(int counter);
            void'(put(query_word(counter)));
        endfunction

        function void raw(bit [63:0] word);
            void'(put(word));
        endfunction

        // VERTICES
        function bit free_slot(int slot);
            return slot_state[slot] != SLOT_PENDING && !tracker.holds(slot);
        endfunction

        function int pick_slot();
            int best = -1;
            for (int s = 0; s < 32; s++) begin
                if (!free_slot(s))
                    continue;
                if (best < 0
                    || (!newest_first && last_word[s] < last_word[best])
                    || (newest_first && last_word[s] > last_word[best])
                    || (last_word[s] == last_word[best] && random.chance(50)))
                    best = s;
            end
            if (best < 0)
                $fatal(1, "bench: no free window slot");
            return best;
        endfunction

        function int new_vertex(int slot = -1, int beat_count = 0);
            vary_item item = new();
            if (slot < 0)
                slot = pick_slot();
            else if (!free_slot(slot))
                $fatal(1, "bench: slot %0d rewritten while its old contents are owed", slot);
            item.contents = new(slot, vary.size());
            foreach (item.contents.component[c])
                item.contents.component[c] = random.word32();
            if (beat_count == 0) begin
                beat_count = beats;
                if (random.chance(extra_beat_percent))
                    beat_count = random.between(beats, 8);
            end
            item.beats = beat_count;
            for (int c = 0; c < 8 * beat_count && c < 64; c++)
                item.contents.delivered[c] = 1;
            item.need_words = last_word[slot] + 1;
            item.need_acks = ends;
            item.gap = 0;
            item.flag = 0;
            slot_state[slot] = SLOT_PENDING;
            slot_vertex[slot] = vary.size();
            shadow[slot] = item.contents;
            vary.push_back(item);
            return slot;
        endfunction

        function int live_slot();
            int candidates[$];
            for (int s = 0; s < 32; s++)
                if (slot_state[s] == SLOT_LIVE)
                    candidates.push_back(s);
            if (candidates.size() == 0)
                return -1;
            return candidates[random.below(candidates.size())];
        endfunction

        // INDEX WORDS
        function void index(int slots[$], bit restarts[$] = {});
            topo_item item;
            int word_index = topo.size();
            mark_held(word_index);
            item = put(index_word(slots, restarts));
            foreach (slots[i]) begin
                int slot = slots[i];
                if (slot_state[slot] == SLOT_EMPTY)
                    $fatal(1, "bench: slot %0d referenced with no vertex in this capture", slot);
                if (slot_vertex[slot] + 1 > item.need_vertices)
                    item.need_vertices = slot_vertex[slot] + 1;
                if (i < restarts.size() && restarts[i])
                    tracker.discard();
                void'(tracker.add(shadow[slot]));
                slot_state[slot] = SLOT_LIVE;
                last_word[slot] = word_index;
            end
        endfunction

        // A run of index words over new vertices, with some references to
        // vertices already in the window and some restart flags.
        function void stream(int references, int reuse_percent = 0, int restart_percent = 0,
                             int longest = 8, int shortest = 0);
            if (shortest == 0)
                shortest = longest;
            while (references > 0) begin
                int slots[$];
                bit restarts[$];
                int length = random.between(shortest, longest);
                if (length > references)
                    length = references;
                for (int i = 0; i < length; i++) begin
                    int slot = -1;
                    if (random.chance(reuse_percent)) begin
                        if (slots.size() > 0 && random.chance(30))
                            slot = slots[random.below(slots.size())];
                        else
                            slot = live_slot();
                    end
                    if (slot < 0)
                        slot = new_vertex();
                    slots.push_back(slot);
                    restarts.push_back(random.chance(restart_percent));
                end
                index(slots, restarts);
                references -= length;
            end
        endfunction
    endclass

    // TILER DRIVER
    class tiler;
        tiler_plan plan;
        random_source random;
        int           vary_next;
        int           beat_next;
        int           topo_next;
        int           vary_since;
        int           topo_since;
        int           vary_eligible;
        int           topo_eligible;
        int           vertices_accepted;
        int           words_accepted;
        int           acks;
        int           vary_percent;
        int           topo_percent;
        bit           flag[int];
        int           word_cycle[$];                  // acceptance cycle of each word
        int           vertex_cycle[$];                // acceptance cycle of each vertex's last beat

        bit           vary_valid;
        bit [255:0]   vary_data;
        bit [4:0]     vary_slot;
        bit           vary_last;
        bit           topo_valid;
        bit [63:0]    topo_data;

        function new(random_source random);
            this.random = random;
            vary_percent = 100;
            topo_percent = 100;
        endfunction

        function void load(tiler_plan plan, int cycle);
            this.plan = plan;
            vary_next = 0;
            beat_next = 0;
            topo_next = 0;
            vary_since = cycle;
            topo_since = cycle;
            vary_eligible = -1;
            topo_eligible = -1;
            vertices_accepted = 0;
            words_accepted = 0;
            acks = 0;
            vary_valid = 0;
            topo_valid = 0;
            word_cycle.delete();
            vertex_cycle.delete();
        endfunction

        function bit done();
            return plan == null || (vary_next >= plan.vary.size() && topo_next >= plan.topo.size());
        endfunction

        // Offers during reset carry junk, to show that nothing is accepted.
        function void offer_junk();
            vary_valid = 1;
            vary_data = {random.next(), random.next(), random.next(), random.next()};
            vary_slot = random.below(32);
            vary_last = 1;
            topo_valid = 1;
            topo_data = {4'(WORD_BEGIN), 60'd0};
        endfunction

        // A gap counts from the later of the channel's last transfer and the
        // cycle at which the item's conditions were first met.
        function void decide(int cycle);
            if (plan == null)
                return;
            if (!vary_valid && vary_next < plan.vary.size()) begin
                vary_item item = plan.vary[vary_next];
                bit ready = beat_next > 0
                    || (words_accepted >= item.need_words && acks >= item.need_acks
                        && (item.flag == 0 || flag.exists(item.flag)));
                if (ready && vary_eligible < 0)
                    vary_eligible = cycle;
                if (ready && beat_next == 0 && cycle < later(vary_since, vary_eligible) + item.gap)
                    ready = 0;
                if (ready && random.chance(vary_percent)) begin
                    vary_valid = 1;
                    vary_slot = item.contents.slot;
                    vary_last = beat_next == item.beats - 1;
                    for (int c = 0; c < 8; c++)
                        vary_data[32 * c +: 32] = beat_next < 8 ? item.contents.component[8 * beat_next + c]
                                                                : random.word32();
                end
            end
            if (!topo_valid && topo_next < plan.topo.size()) begin
                topo_item item = plan.topo[topo_next];
                bit ready = vertices_accepted >= item.need_vertices && (item.flag == 0 || flag.exists(item.flag));
                if (ready && topo_eligible < 0)
                    topo_eligible = cycle;
                if (ready && cycle < later(topo_since, topo_eligible) + item.gap)
                    ready = 0;
                if (ready && random.chance(topo_percent)) begin
                    topo_valid = 1;
                    topo_data = item.word;
                end
            end
        endfunction

        function int later(int first, int second);
            return first > second ? first : second;
        endfunction

        function void vary_fired(int cycle);
            vary_valid = 0;
            if (vary_last) begin
                vertices_accepted++;
                vary_next++;
                beat_next = 0;
                vary_since = cycle;
                vary_eligible = -1;
                vertex_cycle.push_back(cycle);
            end else
                beat_next++;
        endfunction

        function void topo_fired(int cycle);
            topo_valid = 0;
            words_accepted++;
            topo_next++;
            topo_since = cycle;
            topo_eligible = -1;
            word_cycle.push_back(cycle);
        endfunction
    endclass

    // L2 WRITE PORT
    typedef struct {
        int       id;
        int       due;
        bit [1:0] response;
    } write_response_t;

    class l2_port;
        random_source    random;
        int              aw_percent;
        int              w_percent;
        int              b_percent;
        int              latency_low;
        int              latency_high;
        int              error_percent;
        bit              shuffle;                     // B of different buffers out of order
        bit              aw_hold;
        bit              w_hold;
        int              stall_period;                // W and AW ready low for stall_length of every stall_period cycles
        int              stall_length;
        int              burst_id[$];
        int              burst_left[$];
        int              early_cycles[$];             // W beats taken before their burst's AW transfer
        write_response_t waiting[$];
        int              offered;
        int              bursts_done;

        bit              awready;
        bit              wready;
        bit              bvalid;
        bit [1:0]        bid;
        bit [1:0]        bresp;

        function new(random_source random);
            this.random = random;
            aw_percent = 100;
            w_percent = 100;
            b_percent = 100;
            latency_low = 1;
            latency_high = 1;
            reset();
        endfunction

        function void reset();
            burst_id.delete();
            burst_left.delete();
            early_cycles.delete();
            waiting.delete();
            bvalid = 0;
            offered = -1;
        endfunction

        function bit stalled(int cycle);
            return stall_period > 0 && cycle % stall_period < stall_length;
        endfunction

        function void offer_junk();
            awready = 1;
            wready = 1;
            bvalid = 1;
            bid = random.below(4);
            bresp = 0;
        endfunction

        function void decide(int cycle);
            awready = !aw_hold && !stalled(cycle) && random.chance(aw_percent);
            wready = !w_hold && !stalled(cycle) && random.chance(w_percent);
            if (!bvalid) begin
                int choices[$];
                foreach (waiting[i]) begin
                    bit first = 1;
                    for (int j = 0; j < i; j++)
                        if (waiting[j].id == waiting[i].id)
                            first = 0;
                    if (first && waiting[i].due <= cycle)
                        choices.push_back(i);
                end
                if (choices.size() > 0 && random.chance(b_percent)) begin
                    offered = shuffle ? choices[random.below(choices.size())] : choices[0];
                    bvalid = 1;
                    bid = waiting[offered].id;
                    bresp = waiting[offered].response;
                end
            end
        endfunction

        // cycle: that of the AW transfer, so that a burst whose data came first is answered after it
        function void aw_fired(int id, int length, int cycle = -1);
            burst_id.push_back(id);
            burst_left.push_back(length + 1);
            while (early_cycles.size() > 0 && burst_left.size() > 0) begin
                int beat_cycle = early_cycles.pop_front();
                w_fired(cycle > beat_cycle ? cycle : beat_cycle);
            end
        endfunction

        function void w_fired(int cycle);
            write_response_t response;
            if (burst_left.size() == 0) begin
                early_cycles.push_back(cycle);
                return;
            end
            burst_left[0]--;
            if (burst_left[0] > 0)
                return;
            response.id = burst_id[0];
            response.due = cycle + random.between(latency_low, latency_high);
            response.response = random.chance(error_percent) ? 2'b10 : 2'b00;
            waiting.push_back(response);
            void'(burst_id.pop_front());
            void'(burst_left.pop_front());
            bursts_done++;
        endfunction

        function void b_fired();
            bvalid = 0;
            waiting.delete(offered);
            offered = -1;
        endfunction
    endclass

endpackage
