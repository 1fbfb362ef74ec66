package clapboard_model_pkg;

    localparam int POSITIONS      = 1024;
    localparam int SLOTS          = 16;
    localparam int PLANES         = 6;
    localparam int WAIT_DEPTH     = 48;
    localparam int TAG_COUNT      = 256;
    localparam int PIPELINE_EDGES = 4;
    localparam int BOUND_EDGES    = 6;
    localparam int RELEASE_EDGES  = 3;
    localparam int POOL_EDGES     = 14;

    typedef struct {
        int          slot;
        int          index;
        logic [15:0] coverage;
        logic [23:0] group;
        logic [5:0]  read_planes;
        logic [5:0]  write_planes;
        int          taken;
        int          depends;
        int          latest_writer;
        int          barrier;
        bit          hazard_free;
        bit          bound;
        int          shown;
        int          dispatched;
        int          completed;
        int          released;
    } block_t;

    function automatic int bank_of(int index);
        logic [5:0] i = index[5:0];
        return {i[4], i[1]};
    endfunction

    function automatic int word_of(int slot, int index);
        logic [5:0] i = index[5:0];
        return slot * 16 + int'(i[5:4]) * 4 + int'(i[2:1]);
    endfunction

    // request packets, with the bits that a type ignores taken from filler
    function automatic logic [71:0] block_packet(int slot, int index, logic [15:0] coverage,
                                                 logic [23:0] group, logic [5:0] read_planes,
                                                 logic [5:0] write_planes, logic [71:0] filler);
        logic [71:0] packet = filler;
        packet[1:0]   = 2'd0;
        packet[5:2]   = slot[3:0];
        packet[11:6]  = index[5:0];
        packet[27:12] = coverage;
        packet[51:28] = group;
        packet[57:52] = read_planes;
        packet[63:58] = write_planes;
        return packet;
    endfunction

    function automatic logic [71:0] plane_enable_packet(logic [5:0] mask, logic [71:0] filler);
        logic [71:0] packet = filler;
        packet[1:0]   = 2'd1;
        packet[71:66] = mask;
        return packet;
    endfunction

    function automatic logic [71:0] slot_packet(int kind, int slot, logic [71:0] filler);
        logic [71:0] packet = filler;
        packet[1:0]   = kind[1:0];
        packet[67:64] = slot[3:0];
        return packet;
    endfunction

    // bank-conflict split of a beat, from the blocks alone
    function automatic bit beat_split(logic [3:0] valid, logic [287:0] data);
        int banks[$];
        int words[$];
        for (int lane = 0; lane < 4; lane++) begin
            logic [71:0] packet = data[72*lane +: 72];
            int bank;
            int word;
            if (!valid[lane] || packet[1:0] != 2'd0) continue;
            bank = bank_of(int'(packet[11:6]));
            word = word_of(int'(packet[5:2]), int'(packet[11:6]));
            foreach (banks[k]) begin
                if (banks[k] == bank && words[k] != word) return 1'b1;
            end
            banks.push_back(bank);
            words.push_back(word);
        end
        return 1'b0;
    endfunction

    class clapboard_model;

        block_t     blocks[$];
        int         base;
        int         release_ptr;
        int         writer[POSITIONS][PLANES];
        int         any_writer[POSITIONS];
        int         slot_youngest[SLOTS];
        int         slot_barrier[SLOTS];
        logic [5:0] plane_enable;
        bit         previous_split;

        // dispatch lanes
        int         shown_uid[4];
        int         held[4];
        int         last_low[4];

        // release lanes keep their last block while idle, across reset too
        logic [31:0] last_release[4];
        bit          release_seen[4];

        // deadlines
        int         bound_queue[$];
        int         exact_queue[$];
        int         park_queue[$];
        int         first_unshown;
        int         last_overdue;
        int         park_limit;

        // credits since reset
        int         completed_count;
        int         loads;

        int         cycle;
        int         errors;
        int         max_errors;
        bit         verbose;
        int         last_progress;

        // statistics over the whole run
        int         stat_blocks;
        int         stat_configs;
        int         stat_hazard_free;
        int         stat_waiting;
        int         stat_bound;
        int         stat_bound_seen;
        int         stat_latency_max;
        int         stat_park_max;
        int         stat_splits;
        int         stat_released;
        int         stat_counted;
        int         stat_ignored;
        int         stat_held_cycles;
        int         stat_inflight_max;
        int         stat_order_checked;
        int         stat_exact;

        function new(int max_errors = 10);
            this.max_errors = max_errors;
            errors          = 0;
            park_limit      = 0;
            stat_blocks     = 0;
            stat_configs    = 0;
            stat_hazard_free = 0;
            stat_waiting    = 0;
            stat_bound      = 0;
            stat_bound_seen = 0;
            stat_latency_max = 0;
            stat_park_max   = 0;
            stat_splits     = 0;
            stat_released   = 0;
            stat_counted    = 0;
            stat_ignored    = 0;
            stat_held_cycles = 0;
            stat_inflight_max = 0;
            stat_order_checked = 0;
            stat_exact      = 0;
            cycle           = 0;
            release_seen    = '{0, 0, 0, 0};
            reset_state();
        endfunction

        function void error(string message);
            if (errors >= max_errors) return;
            errors++;
            $display("ERROR cycle %0d: %s", cycle, message);
            if (errors >= max_errors) begin
                $display("stopped after %0d errors", errors);
                $display("BENCH FAIL");
                $finish;
            end
        endfunction

        // reset discards every block that has not been released
        function void reset_state();
            base        = blocks.size();
            release_ptr = base;
            for (int p = 0; p < POSITIONS; p++) begin
                any_writer[p] = -1;
                for (int q = 0; q < PLANES; q++) writer[p][q] = -1;
            end
            for (int s = 0; s < SLOTS; s++) begin
                slot_youngest[s] = -1;
                slot_barrier[s]  = -1;
            end
            plane_enable    = '1;
            previous_split  = 1'b0;
            for (int g = 0; g < 4; g++) begin
                shown_uid[g] = -1;
                held[g]      = -1;
                last_low[g]  = -1;
            end
            bound_queue.delete();
            exact_queue.delete();
            park_queue.delete();
            first_unshown   = base;
            last_overdue    = -1000;
            completed_count = 0;
            loads           = 0;
            last_progress   = cycle;
        endfunction

        function int taken_count();
            return blocks.size() - base;
        endfunction

        function int inflight();
            return blocks.size() - release_ptr;
        endfunction

        function int tag_of(int uid);
            return (uid - base) % TAG_COUNT;
        endfunction

        // youngest block since reset that holds this tag
        function int lookup(int tag);
            int youngest = blocks.size() - 1;
            int uid;
            if (youngest < base) return -1;
            uid = youngest - (((youngest - base - tag) % TAG_COUNT + TAG_COUNT) % TAG_COUNT);
            return (uid < base) ? -1 : uid;
        endfunction

        function bit is_released(int uid);
            return uid < release_ptr;
        endfunction

        // hazard-free if taken at the coming edge
        function bit position_free(int slot, int index);
            int position = slot * 64 + index;
            return any_writer[position] < release_ptr && slot_barrier[slot] < release_ptr;
        endfunction

        function logic [47:0] dispatch_word(int uid);
            block_t b = blocks[uid];
            return {b.coverage, b.group, 8'(tag_of(uid))};
        endfunction

        function logic [31:0] release_word(int uid);
            block_t b = blocks[uid];
            return {b.write_planes, b.coverage, 6'(b.index), 4'(b.slot)};
        endfunction

        function string describe(int uid);
            block_t b = blocks[uid];
            return $sformatf("tag %0d (block %0d since reset, slot %0d index %0d, taken at edge %0d)",
                             tag_of(uid), uid - base, b.slot, b.index, b.taken);
        endfunction

        // beat taken at an edge
        function void take(int edge_number, logic [3:0] valid, logic [287:0] data);
            bit split = beat_split(valid, data);
            if (valid == 4'b0) return;
            if (split) stat_splits++;
            for (int lane = 0; lane < 4; lane++) begin
                logic [71:0] packet = data[72*lane +: 72];
                if (!valid[lane]) continue;
                case (packet[1:0])
                    2'd0: take_block(edge_number, packet, split);
                    2'd1: begin
                        plane_enable = packet[71:66];
                        stat_configs++;
                    end
                    default: begin
                        slot_barrier[packet[67:64]] = slot_youngest[packet[67:64]];
                        stat_configs++;
                    end
                endcase
            end
            previous_split = split;
        endfunction

        function void take_block(int edge_number, logic [71:0] packet, bit split);
            block_t b;
            int     uid      = blocks.size();
            int     position;
            b.slot         = int'(packet[5:2]);
            b.index        = int'(packet[11:6]);
            b.coverage     = packet[27:12];
            b.group        = packet[51:28];
            b.read_planes  = packet[57:52] & plane_enable;
            b.write_planes = packet[63:58] & plane_enable;
            b.taken        = edge_number;
            b.shown        = -1;
            b.dispatched   = -1;
            b.completed    = -1;
            b.released     = -1;
            position       = b.slot * 64 + b.index;

            // youngest block it depends on
            b.latest_writer = any_writer[position];
            b.barrier       = slot_barrier[b.slot];
            b.depends       = slot_barrier[b.slot];
            for (int q = 0; q < PLANES; q++) begin
                if ((b.read_planes[q] || b.write_planes[q]) && writer[position][q] > b.depends)
                    b.depends = writer[position][q];
            end
            b.hazard_free = any_writer[position] < release_ptr && slot_barrier[b.slot] < release_ptr;
            b.bound       = b.hazard_free && !split && !previous_split;

            for (int q = 0; q < PLANES; q++) begin
                if (b.write_planes[q]) writer[position][q] = uid;
            end
            if (b.write_planes != 0) any_writer[position] = uid;
            slot_youngest[b.slot] = uid;

            blocks.push_back(b);
            stat_blocks++;
            if (b.hazard_free) stat_hazard_free++;
            if (b.depends >= release_ptr) stat_waiting++;
            if (b.bound) begin
                stat_bound++;
                bound_queue.push_back(uid);
                exact_queue.push_back(uid);
            end
            if (b.hazard_free && park_limit > 0) park_queue.push_back(uid);

            // at most 256 tags in flight
            if (uid - base >= TAG_COUNT) begin
                int old = uid - TAG_COUNT;
                if (blocks[old].completed < 0 || blocks[old].completed >= edge_number)
                    error($sformatf("%s taken while the block that held its tag before, %s, has not completed",
                                    describe(uid), describe(old)));
            end
        endfunction

        // releases seen in a cycle
        function void observe_release(int c, logic [3:0] valid, logic [127:0] data);
            if (!(valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111}))
                error($sformatf("rel_valid %b is not filled from lane 0 without gaps", valid));
            for (int lane = 0; lane < 4; lane++) begin
                int          uid = release_ptr;
                logic [31:0] seen = data[32*lane +: 32];
                if (!valid[lane]) continue;
                if (uid >= blocks.size()) begin
                    error($sformatf("release on lane %0d (%h) with no block left to release", lane, seen));
                    continue;
                end
                if (blocks[uid].completed < 0)
                    error($sformatf("%s released on lane %0d before a completion of it counted",
                                    describe(uid), lane));
                else if (c < blocks[uid].completed + RELEASE_EDGES)
                    error($sformatf("%s released in cycle %0d, fewer than %0d edges after its completion at edge %0d",
                                    describe(uid), c, RELEASE_EDGES, blocks[uid].completed));
                if (seen !== release_word(uid))
                    error($sformatf("%s released on lane %0d as %h, expected %h (slot, index, coverage, enabled write planes)",
                                    describe(uid), lane, seen, release_word(uid)));
                if (verbose) $display("cycle %0d: release %s on lane %0d", c, describe(uid), lane);
                blocks[uid].released = c;
                release_ptr++;
                stat_released++;
                last_progress = c;
            end
            if (inflight() > stat_inflight_max) stat_inflight_max = inflight();
        endfunction

        // rel_data of an idle lane, checked in every cycle
        function void check_release_hold(logic [3:0] valid, logic [127:0] data);
            for (int lane = 0; lane < 4; lane++) begin
                logic [31:0] seen = data[32*lane +: 32];
                if (valid[lane]) begin
                    last_release[lane] = seen;
                    release_seen[lane] = 1'b1;
                end else if (release_seen[lane] && seen !== last_release[lane]) begin
                    error($sformatf("rel_data[%0d] changed from %h to %h while rel_valid[%0d] is low",
                                    lane, last_release[lane], seen, lane));
                    last_release[lane] = seen;
                end
            end
        endfunction

        // dispatch lanes seen in a cycle
        function void observe_dispatch(int c, logic [3:0] valid, logic [191:0] data);
            for (int g = 0; g < 4; g++) begin
                logic [47:0] seen = data[48*g +: 48];
                int          uid;
                shown_uid[g] = -1;
                if (!valid[g]) begin
                    if (held[g] >= 0)
                        error($sformatf("dsp_valid[%0d] fell before dsp_ready took %s", g, describe(held[g])));
                    continue;
                end
                if (held[g] >= 0) begin
                    uid = held[g];
                    if (seen !== dispatch_word(uid))
                        error($sformatf("dsp_data[%0d] changed from %h to %h while held for %s",
                                        g, dispatch_word(uid), seen, describe(uid)));
                    shown_uid[g] = uid;
                    stat_held_cycles++;
                    continue;
                end
                if (seen[1:0] != 2'(g)) begin
                    error($sformatf("tag %0d dispatched on lane %0d", seen[7:0], g));
                    continue;
                end
                uid = lookup(int'(seen[7:0]));
                if (uid < 0) begin
                    error($sformatf("tag %0d dispatched on lane %0d but no block holds it", seen[7:0], g));
                    continue;
                end
                if (blocks[uid].shown >= 0) begin
                    error($sformatf("%s dispatched a second time on lane %0d (first shown in cycle %0d)",
                                    describe(uid), g, blocks[uid].shown));
                    continue;
                end
                if (seen !== dispatch_word(uid))
                    error($sformatf("%s dispatched on lane %0d as %h, expected %h (coverage, group, tag)",
                                    describe(uid), g, seen, dispatch_word(uid)));
                if (verbose) $display("cycle %0d: dispatch %s on lane %0d", c, describe(uid), g);
                check_safety(c, uid, g);
                check_order(c, uid, g);
                blocks[uid].shown = c;
                shown_uid[g]      = uid;
                loads++;
                last_progress = c;
                check_latency(c, uid, g);
            end
        endfunction

        function void check_safety(int c, int uid, int g);
            int dep = blocks[uid].depends;
            if (dep < 0) return;
            if (!is_released(dep))
                error($sformatf("%s on dsp_valid[%0d] while %s, which it depends on, is not released",
                                describe(uid), g, describe(dep)));
            else if (dep >= base && blocks[dep].released >= c)
                error($sformatf("%s on dsp_valid[%0d] in the cycle of the release of %s, which it depends on",
                                describe(uid), g, describe(dep)));
        endfunction

        // cycle from which the block is ready in the pool at the latest, or -1 while it may wait.
        // the design may wait for the youngest older writer of the position, whatever its planes.
        function int ready_since(int uid);
            int since = blocks[uid].taken;
            int deps[2];
            deps[0] = blocks[uid].latest_writer;
            deps[1] = blocks[uid].barrier;
            foreach (deps[k]) begin
                if (deps[k] < base) continue;
                if (!is_released(deps[k])) return -1;
                if (blocks[deps[k]].released > since) since = blocks[deps[k]].released;
            end
            return since;
        endfunction

        // a block from the pool must not pass an older ready block of its lane
        function void check_order(int c, int uid, int g);
            if (c - blocks[uid].taken < POOL_EDGES) return;
            stat_order_checked++;
            for (int older = release_ptr; older < uid; older++) begin
                int since;
                if (tag_of(older) % 4 != g || blocks[older].shown >= 0 || c - blocks[older].taken < POOL_EDGES)
                    continue;
                since = ready_since(older);
                if (since >= 0 && since <= c - 4)
                    error($sformatf("%s dispatched from the pool on lane %0d before the older %s, ready since cycle %0d",
                                    describe(uid), g, describe(older), since));
            end
        endfunction

        function void check_latency(int c, int uid, int g);
            block_t b       = blocks[uid];
            int     latency = c - b.taken;
            if (verbose && latency > 4)
                $display("cycle %0d: %s first on dsp_valid[%0d] after %0d edges%s", c, describe(uid), g, latency,
                         b.bound ? " (under the bound)" : "");
            if (b.bound && last_low[g] < b.taken) begin
                stat_bound_seen++;
                if (latency > stat_latency_max) stat_latency_max = latency;
                if (latency > BOUND_EDGES)
                    error($sformatf("hazard-free %s first on dsp_valid[%0d] %0d edges after it was taken (bound %0d)",
                                    describe(uid), g, latency, BOUND_EDGES));
            end
            if (park_limit > 0 && b.hazard_free) begin
                if (latency > stat_park_max) stat_park_max = latency;
                if (latency > park_limit)
                    error($sformatf("hazard-free %s first on dsp_valid[%0d] %0d edges after it was taken (limit %0d)",
                                    describe(uid), g, latency, park_limit));
            end
        endfunction

        // blocks whose time ran out in this cycle
        function void check_deadlines(int c);
            // a block not dispatched four edges after it was taken may sit in the wait pool
            while (first_unshown < blocks.size() && blocks[first_unshown].shown >= 0) first_unshown++;
            if (first_unshown < blocks.size() && blocks[first_unshown].taken + PIPELINE_EDGES < c) last_overdue = c;

            // with the wait pool empty no refusal count rises, so no reservation delays a block
            while (exact_queue.size() > 0 && blocks[exact_queue[0]].taken + PIPELINE_EDGES <= c) begin
                int uid = exact_queue.pop_front();
                int g   = tag_of(uid) % 4;
                if (last_low[g] >= blocks[uid].taken || last_overdue >= blocks[uid].taken - PIPELINE_EDGES) continue;
                stat_exact++;
                if (blocks[uid].shown != blocks[uid].taken + PIPELINE_EDGES)
                    error($sformatf("hazard-free %s not on dsp_valid[%0d] exactly %0d edges after it was taken (%s), with the wait pool empty since %s",
                                    describe(uid), g, PIPELINE_EDGES,
                                    blocks[uid].shown < 0 ? "not yet" : $sformatf("after %0d", blocks[uid].shown - blocks[uid].taken),
                                    last_overdue < 0 ? "reset" : $sformatf("cycle %0d", last_overdue + 1)));
            end
            while (bound_queue.size() > 0 && blocks[bound_queue[0]].taken + BOUND_EDGES <= c) begin
                int uid = bound_queue.pop_front();
                int g   = tag_of(uid) % 4;
                if (blocks[uid].shown < 0 && last_low[g] < blocks[uid].taken)
                    error($sformatf("hazard-free %s not on dsp_valid[%0d] %0d edges after it was taken, with dsp_ready high",
                                    describe(uid), g, BOUND_EDGES));
            end
            while (park_queue.size() > 0 && blocks[park_queue[0]].taken + park_limit <= c) begin
                int uid = park_queue.pop_front();
                if (blocks[uid].shown < 0)
                    error($sformatf("hazard-free %s not dispatched within %0d edges", describe(uid), park_limit));
            end
        endfunction

        // req_ready may be high only with four tags and four pool entries to spare
        function void check_credit(logic [3:0] ready);
            if (ready == 4'b0) return;
            if (taken_count() - completed_count > TAG_COUNT - 4)
                error($sformatf("req_ready high with %0d blocks taken and only %0d completed since reset",
                                taken_count(), completed_count));
            if (WAIT_DEPTH - taken_count() + loads < 4)
                error($sformatf("req_ready high with %0d blocks taken and only %0d dispatch loads since reset",
                                taken_count(), loads));
        endfunction

        // dispatch handshakes at an edge
        function void handshake(int edge_number, logic [3:0] valid, logic [3:0] ready);
            for (int g = 0; g < 4; g++) begin
                int uid = shown_uid[g];
                held[g] = -1;
                if (!valid[g] || uid < 0) continue;
                if (ready[g]) blocks[uid].dispatched = edge_number;
                else held[g] = uid;
            end
        endfunction

        // a completion counts only for a dispatched block that has not completed
        function bit complete(int edge_number, int tag);
            int uid = lookup(tag);
            if (uid < 0 || blocks[uid].dispatched < 0 || blocks[uid].dispatched > edge_number ||
                blocks[uid].completed >= 0) begin
                stat_ignored++;
                return 1'b0;
            end
            blocks[uid].completed = edge_number;
            completed_count++;
            stat_counted++;
            return 1'b1;
        endfunction

    endclass

endpackage
