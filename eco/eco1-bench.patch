diff --git a/design.json b/design.json
index 3048020..5f46462 100644
--- a/design.json
+++ b/design.json
@@ -32,9 +32,8 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=directed",
+      "+test=directed,latency",
       "+test=order",
-      "+test=latency",
       "+test=sustained",
       "+test=virus",
       "+test=partial",
@@ -43,7 +42,8 @@
       "+test=bist_apb +sram_fault=u_bank2/u_sram_hi +sram_fault_bit=77 +sram_fault_value=1 +sram_fault_addr=0 +sram_fault_from_ns=12500",
       "+test=bist_port +sram_fault=u_bank0/u_sram_lo +sram_fault_bit=200 +sram_fault_value=0 +sram_fault_from_ns=14000",
       "+test=apb",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=write_age"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/vesoul_rf_tb.sv b/tb/vesoul_rf_tb.sv
index 18c1f88..8168579 100644
--- a/tb/vesoul_rf_tb.sv
+++ b/tb/vesoul_rf_tb.sv
@@ -30,6 +30,13 @@ module vesoul_rf_tb;
         logic [31:0]  half_mask;
     } write_t;
 
+    typedef struct packed {
+        int          accept_edge;
+        int          row;
+        int          reader;
+        bit          full;
+    } tracked_write_t;
+
     class expected_set;
         int          id;
         int          accept_edge;
@@ -59,6 +66,8 @@ module vesoul_rf_tb;
     localparam int HOLD_SEEN    = 16;
     localparam int QUIET_COMMIT = 32;
     localparam int LATE_FAULT_CYCLES = 2170;
+    localparam int WRITE_AGE_LIMIT = 16;
+    localparam int NEVER = 1 << 30;
 
     // ports
     logic         core_clk;
@@ -147,6 +156,7 @@ module vesoul_rf_tb;
 
     // run settings
     string test_name;
+    string tests [$];
     int    seed;
     bit    trace;
     real   core_period;
@@ -197,6 +207,7 @@ module vesoul_rf_tb;
     int   writes_accepted;
     int   request_shown_resets;
     int   last_reset_edge;
+    int   last_release_edge;
     int   last_accept_edge;
     int   last_request_edge;
     int   last_write_edge;
@@ -227,6 +238,12 @@ module vesoul_rf_tb;
     int   stats_max_latency;
     int   stats_min_latency;
 
+    // write completion bound of release 1.1, since the last core reset
+    int             row_reader [1024];
+    int             presented_cycle [int];
+    tracked_write_t tracked_writes [$];
+    int             writes_kept_by_bound;
+
     // edge times, for the power window
     real         edge_time [int];
 
@@ -396,6 +413,42 @@ module vesoul_rf_tb;
         pending_rows.delete();
     endfunction
 
+    // In release 1.1 every write has a latest commit edge (Write completion), and a core reset at edge R
+    // keeps each write whose edge is at most R. We only know the bound of an earlier write to the same
+    // bank, not its commit, so a write accepted before that bound counts from it, and the set of the
+    // last read of its row accepted no later can move the edge further.
+    function automatic void keep_bounded_writes(input int reset_edge);
+        int bound [4];
+        bound = '{-1, -1, -1, -1};
+        foreach (tracked_writes[index]) begin
+            tracked_write_t item;
+            int bank;
+            int limit;
+            item = tracked_writes[index];
+            bank = item.row % 4;
+            if (bound[bank] > item.accept_edge)
+                limit = bound[bank] + WRITE_AGE_LIMIT + 2;
+            else if (item.reader < 0 && item.full)
+                limit = item.accept_edge + WRITE_AGE_LIMIT + 2;
+            else
+                limit = item.accept_edge + WRITE_AGE_LIMIT + 3;
+            if (item.reader >= 0) begin
+                if (!presented_cycle.exists(item.reader))
+                    limit = NEVER;
+                else if (presented_cycle[item.reader] > limit)
+                    limit = presented_cycle[item.reader];
+            end
+            bound[bank] = limit;
+            if (limit <= reset_edge && pending_edge[item.row].size() != 0 && pending_edge[item.row][0] <= item.accept_edge) begin
+                commit_before(item.row, item.accept_edge + 1);
+                writes_kept_by_bound++;
+            end
+        end
+        tracked_writes.delete();
+        for (int row = 0; row < 1024; row++)
+            row_reader[row] = -1;
+    endfunction
+
     function automatic void rows_forget_pending();
         foreach (pending_rows[index]) begin
             pending_edge[pending_rows[index]].delete();
@@ -496,6 +549,7 @@ module vesoul_rf_tb;
         seen1[set.id] = observed[1];
         seen2[set.id] = observed[2];
         seen_latency[set.id] = latency;
+        presented_cycle[set.id] = edge_count - 1;
         sets_delivered++;
         if (trace)
             $display("TRACE O %0d %02h %04h %h %h %h", edge_number - 1, opnd_tag, opnd_lane_mask, opnd_src0, opnd_src1, opnd_src2);
@@ -518,10 +572,12 @@ module vesoul_rf_tb;
         edge_count++;
         edge_time[edge_count] = $realtime + CORE_LEAD;
         reset_next = !core_sync1;
-        if (core_reset && !reset_next)
+        if (core_reset && !reset_next) begin
             edge_number = 0;
-        else
+            last_release_edge = edge_count;
+        end else begin
             edge_number++;
+        end
         write_accepted = 0;
 
         if (core_samples >= 2) begin
@@ -572,6 +628,9 @@ module vesoul_rf_tb;
                                             write_edge.exists(item.after_write) ? write_edge[item.after_write] : -1));
                     end
                     expected.push_back(snapshot(item.id));
+                    row_reader[row_of(req_warp, req_src0)] = item.id;
+                    row_reader[row_of(req_warp, req_src1)] = item.id;
+                    row_reader[row_of(req_warp, req_src2)] = item.id;
                 end
                 if (trace)
                     $display("TRACE R %0d %h %h %h %h %h %h %h", edge_number, req_warp, req_src0, req_src1, req_src2,
@@ -590,6 +649,9 @@ module vesoul_rf_tb;
                 if (edge_number == 1)
                     first_edge_accepts++;
                 apply_write(row_of(wb_warp, wb_reg), wb_data, wb_half_mask, edge_count);
+                if (wb_half_mask != 32'h0)
+                    tracked_writes.push_back('{edge_count, row_of(wb_warp, wb_reg), row_reader[row_of(wb_warp, wb_reg)],
+                                               wb_half_mask == 32'hffff_ffff});
                 if (trace)
                     $display("TRACE W %0d %h %h %h %h", edge_number, wb_warp, wb_reg, wb_half_mask, wb_data);
                 last_accept_edge = edge_count;
@@ -613,6 +675,7 @@ module vesoul_rf_tb;
                     if (test_bist_done)
                         error("test_bist_done still high while a BIST run holds the readies");
                     rows_after_bist(bist_expect_clean);
+                    tracked_writes.delete();
                 end
                 if (hold_cycles == 64 && !bist_expected && !unexpected_hold_reported) begin
                     unexpected_hold_reported = 1;
@@ -641,6 +704,7 @@ module vesoul_rf_tb;
             last_reset_edge = edge_count;
             expected.delete();
             lane_defined = 16'h0;
+            keep_bounded_writes(edge_count);
             uncertain_after_reset();
             if (bist_expected || bist_hold_seen)
                 rows_after_bist(0);
@@ -1652,7 +1716,9 @@ module vesoul_rf_tb;
         static task test_core_reset();
             real phases [5];
             logic [31:0] status;
+            int resets_before;
             phases = '{0.1, 0.3, 0.5, 0.7, 0.9};
+            resets_before = core_resets_seen;
             preload(0, 3);
 
             traffic_warps = 4;
@@ -1678,8 +1744,8 @@ module vesoul_rf_tb;
             cycles(30);
             traffic_on = 0;
             drain();
-            if (core_resets_seen != 10)
-                error($sformatf("%0d core resets seen, expected 10", core_resets_seen));
+            if (core_resets_seen - resets_before != 10)
+                error($sformatf("%0d core resets seen, expected 10", core_resets_seen - resets_before));
 
             // after a completed run, a core reset alone keeps rows and starts nothing
             apb_align();
@@ -2024,6 +2090,371 @@ module vesoul_rf_tb;
             drain();
         endtask
 
+        // write age limit (release 1.1)
+        static function void withdraw();
+            request_queue.delete();
+            write_queue.delete();
+            request_shown = 0;
+            write_shown = 0;
+            req_valid = 1'b0;
+            wb_valid = 1'b0;
+        endfunction
+
+        // the row is known again once a read has shown which of its possible states it holds
+        static function void settle_row(input int row, input row_t value);
+            shadow[row] = value;
+            alternatives[row].delete();
+            known[row] = 32'hffff_ffff;
+        endfunction
+
+        // One read of the busy bank and two of other banks, so that the stream alone is conflict-free. It
+        // reads warps 8 and 11 only, because a read of a row under test would wait for its write and leave
+        // the bank a free cycle.
+        static function request_t stream_request(input int bank, input int other0, input int other1);
+            return make_request($urandom_range(0, 1) ? 8 : 11, 4 * $urandom_range(0, 15) + bank,
+                                4 * $urandom_range(0, 15) + other0, 4 * $urandom_range(0, 15) + other1);
+        endfunction
+
+        // Drop core_rst_n in cycle R - 2, so that the internal reset rises after edge R. The bench is in
+        // the cycle after edge R - 2 when called, and returns in the cycle after edge R, with the stimulus
+        // withdrawn. While every write queue holds one write at most, the drop of wb_ready after edge R
+        // shows R at the ports.
+        static task reset_at(input int reset_edge, input bit ready_expected, input string what);
+            if (edge_count != reset_edge - 2)
+                error($sformatf("%s: reset for edge %0d placed at edge %0d", what, reset_edge, edge_count + 2));
+            #(0.3 * core_period);
+            core_rst_n = 1'b0;
+            cycles(1);
+            if (ready_expected && !wb_ready)
+                error($sformatf("%s: wb_ready low at edge %0d, ahead of the reset", what, reset_edge));
+            cycles(1);
+            if (wb_ready || last_reset_edge != reset_edge)
+                error($sformatf("%s: internal reset not seen to rise at edge %0d (wb_ready %b, bench edge %0d)",
+                                what, reset_edge, wb_ready, last_reset_edge));
+            withdraw();
+        endtask
+
+        static task release_reset();
+            cycles(2);
+            #(0.5 * core_period);
+            core_rst_n = 1'b1;
+        endtask
+
+        static task wait_sets(input int limit);
+            int waited;
+            waited = 0;
+            while ((request_queue.size() != 0 || write_queue.size() != 0 || expected.size() != 0) && waited < limit) begin
+                cycles(1);
+                waited++;
+            end
+            if (waited >= limit)
+                error($sformatf("sets not delivered within %0d cycles", limit));
+            cycles(4);
+        endtask
+
+        // A lone write to warp 9 register 28 + bank under a stream that reads that bank in every cycle,
+        // with a core reset at acceptance + delay. The row is read back in the first cycle after the reset.
+        // With follow set, a write to register 36 + bank and a read of that row are accepted instead in
+        // that first cycle, and a stream that reads the bank in every cycle follows, with the read-back at
+        // its head. A write that is alone in its queue and not yet aged never takes a bank from a read, so
+        // every set of that stream up to the new write's aging must take four cycles.
+        static task lone_write_trial(input int bank, input logic [31:0] half_mask, input int delay, input bit follow,
+                                     output bit kept);
+            int register_index;
+            int row;
+            int reader;
+            int reset_edge;
+            int first_read;
+            int stream [$];
+            row_t previous;
+            row_t merged;
+            row_t observed;
+            write_t write;
+            write_t later;
+            request_t request;
+            register_index = 28 + bank;
+            row = row_of(9, register_index);
+            previous = shadow[row];
+            merged = merge(previous, ~previous, half_mask);
+            write = make_write(9, register_index, ~previous, half_mask);
+            write.gap = 8;
+            void'(send_write(write));
+            while (!write_edge.exists(write.id) || edge_count < write_edge[write.id] + delay - 2) begin
+                if (request_queue.size() < 2)
+                    void'(send_request(stream_request(bank, (bank + 1) % 4, (bank + 2) % 4)));
+                cycles(1);
+            end
+            reset_edge = write_edge[write.id] + delay;
+            reset_at(reset_edge, 1, "lone write");
+
+            if (follow) begin
+                later = make_write(9, register_index + 8, random_row(), half_mask);
+                request = make_request(9, register_index + 8, 4 * $urandom_range(0, 15) + (bank + 1) % 4,
+                                       4 * $urandom_range(0, 15) + (bank + 2) % 4);
+                first_read = request.id;
+                send_pair(request, later, 0);
+            end
+            reader = send_request(make_request(9, register_index, register_index, register_index));
+            if (follow) begin
+                for (int count = 0; count < 2 * WRITE_AGE_LIMIT; count++)
+                    stream.push_back(send_request(stream_request(bank, (bank + 1) % 4, (bank + 2) % 4)));
+                void'(send_request(make_request(9, register_index + 8, register_index + 8, register_index + 8)));
+            end
+            release_reset();
+            wait_sets(200);
+
+            kept = 0;
+            if (!seen0.exists(reader)) begin
+                error("lone write: read-back gave no set");
+                return;
+            end
+            observed = seen0[reader];
+            if (observed == merged)
+                kept = 1;
+            else if (observed != previous)
+                error($sformatf("lone write: row holds neither its old value nor the write (reset %0d edges after it)", delay));
+            settle_row(row, observed);
+            if (!follow) begin
+                if (request_edge[reader] != last_release_edge + 1)
+                    error($sformatf("lone write: read-back accepted %0d edges after the reset ended, expected 1",
+                                    request_edge[reader] - last_release_edge));
+                return;
+            end
+            if (request_edge[first_read] != last_release_edge + 1 || write_edge[later.id] != last_release_edge + 1)
+                error($sformatf("write and read after the reset accepted %0d and %0d edges after it ended, expected 1",
+                                write_edge[later.id] - last_release_edge, request_edge[first_read] - last_release_edge));
+            if (seen_latency[first_read] != 4 || seen_latency[reader] != 4)
+                error($sformatf("first reads after the reset took %0d and %0d cycles, expected 4",
+                                seen_latency[first_read], seen_latency[reader]));
+            foreach (stream[index])
+                if (request_edge[stream[index]] <= write_edge[later.id] + WRITE_AGE_LIMIT && seen_latency[stream[index]] != 4)
+                    error($sformatf("stream request %0d edges after the first write after a reset (bank %0d) took %0d cycles, expected 4",
+                                    request_edge[stream[index]] - write_edge[later.id], bank, seen_latency[stream[index]]));
+        endtask
+
+        // Two writes to warp 9 registers 28 + bank and 44 + bank, accepted at edges w and w + 1 under the
+        // same stream, so the second fills the queue and the first commits at once. The second becomes the
+        // head at that commit and must then wait out its own age. Reset and read-back as for a lone write.
+        static task queued_pair_trial(input int bank, input logic [31:0] half_mask, input int delay,
+                                      output bit kept_first, output bit kept_second);
+            int rows [2];
+            int reader;
+            write_t writes [2];
+            row_t previous [2];
+            row_t observed [2];
+            for (int index = 0; index < 2; index++) begin
+                rows[index] = row_of(9, 28 + 16 * index + bank);
+                previous[index] = shadow[rows[index]];
+                writes[index] = make_write(9, 28 + 16 * index + bank, ~previous[index], half_mask);
+            end
+            writes[0].gap = 8;
+            void'(send_write(writes[0]));
+            void'(send_write(writes[1]));
+            while (!write_edge.exists(writes[0].id) || edge_count < write_edge[writes[0].id] + delay - 2) begin
+                if (request_queue.size() < 2)
+                    void'(send_request(stream_request(bank, (bank + 1) % 4, (bank + 2) % 4)));
+                cycles(1);
+            end
+            reset_at(write_edge[writes[0].id] + delay, delay > 8, "queued pair");
+            if (!write_edge.exists(writes[1].id) || write_edge[writes[1].id] != write_edge[writes[0].id] + 1)
+                error("queued pair: second write not accepted one edge after the first");
+            reader = send_request(make_request(9, 28 + bank, 44 + bank, 28 + bank));
+            release_reset();
+            wait_sets(200);
+            kept_first = 0;
+            kept_second = 0;
+            if (!seen0.exists(reader)) begin
+                error("queued pair: read-back gave no set");
+                return;
+            end
+            observed[0] = seen0[reader];
+            observed[1] = seen1[reader];
+            for (int index = 0; index < 2; index++) begin
+                if (observed[index] == merge(previous[index], ~previous[index], half_mask)) begin
+                    if (index == 0)
+                        kept_first = 1;
+                    else
+                        kept_second = 1;
+                end else if (observed[index] != previous[index]) begin
+                    error($sformatf("queued pair: row %0d holds neither its old value nor the write", index));
+                end
+                settle_row(rows[index], observed[index]);
+            end
+        endtask
+
+        // A write W to row X and a request C reading X are accepted together at edge E, with W alone in its
+        // queue, so that W's age counts while C waits. Older requests read three rows each of the next
+        // bank, where a stream of partial writes keeps the queue full, so C gets its collector entry as
+        // late as the four-deep request queue allows. C must return X before W, and a request D behind it
+        // must return W. C reuses the entry of the set two ahead of it, so that set's cycle bounds C's read
+        // from below. A request stays in the queue until its set leaves, so at most three are ahead of C,
+        // and C is read near E + 10, before W ages at E + 17.
+        static task same_edge_hold_case(input int bank, input logic [31:0] half_mask, output int accept_edge,
+                                        output int entry_free_cycle);
+            int slow;
+            int others [2];
+            int ahead [$];
+            int register_index;
+            int reader;
+            int storm;
+            write_t write;
+            slow = (bank + 1) % 4;
+            others = '{(bank + 2) % 4, (bank + 3) % 4};
+            register_index = 32 + bank;
+            for (int count = 0; count < 8; count++)
+                ahead.push_back(send_request(make_request(12, 4 * ((3 * count) % 16) + slow, 4 * ((3 * count + 1) % 16) + slow,
+                                                          4 * ((3 * count + 2) % 16) + slow)));
+            storm = 0;
+            while (!request_edge.exists(ahead[7])) begin
+                if (write_queue.size() == 0)
+                    void'(send_write(make_write(13, 4 * (storm++ % 16) + slow, random_row(), 32'h0000_ffff)));
+                cycles(1);
+            end
+            write = make_write(10, register_index, random_row(), half_mask);
+            send_pair(make_request(10, register_index, 4 * $urandom_range(0, 15) + others[0], 4 * $urandom_range(0, 15) + others[1]),
+                      write, 0);
+            reader = next_request_id - 1;
+            void'(send_request(make_request(10, register_index, register_index, register_index)));
+            while (!write_edge.exists(write.id))
+                cycles(1);
+            for (int count = 0; count < 30; count++)
+                void'(send_write(make_write(13, 4 * (storm++ % 16) + slow, random_row(), 32'hffff_0000)));
+            drain();
+            accept_edge = write_edge[write.id];
+            entry_free_cycle = presented_cycle[ahead[6]];
+            if (request_edge[reader] != accept_edge)
+                error("same-edge hold: request C and write W not accepted at one edge");
+        endtask
+
+        static task test_write_age();
+            logic [31:0] masks [2];
+            int longest;
+            int kept_before;
+            masks = '{32'hffff_ffff, 32'h0f0f_3c3c};
+            preload(0, 3);
+            preload(8, 13);
+
+            // Lone writes under a stream, reset swept over the wait. The commit is not seen at the ports, so
+            // we repeat the same traffic with the internal reset rising at every edge R from w + 2 to w + 24
+            // and read the row back after it. A reset drops a write still queued and never splits one, so the
+            // row holds the write exactly when it committed at or before R. The wait is the first R - w from
+            // which every reset keeps the write, exact to the edge, because R is checked at the ports (wb_ready
+            // falls just after it). The stream leaves the bank no free cycle, so the write can only commit by
+            // its age, at w + 18 (w + 19 when partial).
+            longest = 0;
+            for (int bank = 0; bank < 4; bank++)
+                foreach (masks[kind]) begin
+                    int limit;
+                    int waited;
+                    bit kept;
+                    limit = WRITE_AGE_LIMIT + (kind == 0 ? 2 : 3);
+                    waited = -1;
+                    for (int delay = 2; delay <= WRITE_AGE_LIMIT + 8; delay++) begin
+                        lone_write_trial(bank, masks[kind], delay, 0, kept);
+                        if (!kept)
+                            waited = -1;
+                        else if (waited < 0)
+                            waited = delay;
+                    end
+                    // A write that no reset up to the last one keeps counts as one cycle past the sweep.
+                    if (waited < 0) begin
+                        waited = WRITE_AGE_LIMIT + 9;
+                        note($sformatf("lone %s write to bank %0d lost by every reset up to %0d edges after acceptance",
+                                       kind == 0 ? "full" : "partial", bank, WRITE_AGE_LIMIT + 8));
+                    end else begin
+                        note($sformatf("lone %s write to bank %0d kept by every reset from %0d edges after acceptance",
+                                       kind == 0 ? "full" : "partial", bank, waited));
+                    end
+                    if (waited > limit)
+                        error($sformatf("lone %s write to bank %0d waited %0d cycles, the bound is %0d",
+                                        kind == 0 ? "full" : "partial", bank, waited, limit));
+                    else if (waited < limit)
+                        error($sformatf("lone %s write to bank %0d committed after %0d cycles under a stream that leaves its bank no free cycle, expected %0d",
+                                        kind == 0 ? "full" : "partial", bank, waited, limit));
+                    if (waited > longest)
+                        longest = waited;
+                end
+            $display("FIGURE write_wait_max_cycles %0d", longest);
+
+            // A queued pair, swept the same way. The first write commits at c within three edges of the
+            // second's acceptance, and the second, head from c, commits at c + 17 (c + 18 when partial).
+            for (int bank = 1; bank < 4; bank += 2)
+                foreach (masks[kind]) begin
+                    int committed [2];
+                    bit kept [2];
+                    committed = '{-1, -1};
+                    for (int delay = 2; delay <= 2 * WRITE_AGE_LIMIT; delay++) begin
+                        queued_pair_trial(bank, masks[kind], delay, kept[0], kept[1]);
+                        for (int index = 0; index < 2; index++)
+                            if (!kept[index])
+                                committed[index] = -1;
+                            else if (committed[index] < 0)
+                                committed[index] = delay;
+                    end
+                    note($sformatf("queued %s pair in bank %0d: commits %0d and %0d edges after the first acceptance",
+                                   kind == 0 ? "full" : "partial", bank, committed[0], committed[1]));
+                    if (committed[0] < 0 || committed[0] > 4)
+                        error($sformatf("queued pair in bank %0d: first write committed %0d edges after the first acceptance, expected at most 4",
+                                        bank, committed[0]));
+                    else if (committed[1] < 0 || committed[1] - committed[0] > WRITE_AGE_LIMIT + 2)
+                        error($sformatf("queued pair in bank %0d: second write not committed within %0d edges of the first (%0d and %0d)",
+                                        bank, WRITE_AGE_LIMIT + 2, committed[0], committed[1]));
+                    else if (committed[1] - committed[0] != WRITE_AGE_LIMIT + 1 + kind)
+                        error($sformatf("queued pair in bank %0d: second write committed %0d edges after the first, expected %0d",
+                                        bank, committed[1] - committed[0], WRITE_AGE_LIMIT + 1 + kind));
+                end
+
+            // a write accepted long before the reset
+            for (int bank = 0; bank < 4; bank++) begin
+                bit kept;
+                lone_write_trial(bank, masks[bank % 2], 3 * WRITE_AGE_LIMIT, 0, kept);
+                if (!kept)
+                    error($sformatf("write to bank %0d lost by a reset %0d edges after its acceptance", bank, 3 * WRITE_AGE_LIMIT));
+            end
+
+            // A reset while the head is aged (from edge w + 17 until it commits), then a write and a read in
+            // the first cycle after it.
+            for (int bank = 0; bank < 4; bank++)
+                foreach (masks[kind])
+                    for (int delay = WRITE_AGE_LIMIT + 1; delay <= WRITE_AGE_LIMIT + 1 + kind; delay++) begin
+                        bit kept;
+                        lone_write_trial(bank, masks[kind], delay, 1, kept);
+                        if (kept)
+                            error($sformatf("write to bank %0d kept by a reset %0d edges after acceptance, before it can commit",
+                                            bank, delay));
+                    end
+
+            // a read of the same edge while the write's age counts
+            for (int bank = 0; bank < 4; bank += 2)
+                foreach (masks[kind]) begin
+                    int accept_edge;
+                    int entry_free;
+                    same_edge_hold_case(bank, masks[kind], accept_edge, entry_free);
+                    note($sformatf("same-edge hold, bank %0d: C's entry frees in cycle E + %0d, so C reads at E + %0d or later",
+                                   bank, entry_free - accept_edge, entry_free - accept_edge - 3));
+                end
+
+            // resets in mixed traffic, where every write past its bound must survive
+            kept_before = writes_kept_by_bound;
+            traffic_warps = 4;
+            traffic_write_gap = 3;
+            traffic_partial_percent = 30;
+            traffic_on = 1;
+            fork
+                traffic_feeder();
+            join_none
+            for (int round = 0; round < 8; round++) begin
+                cycles($urandom_range(30, 80));
+                core_reset_pulse(0.2 + 0.1 * (round % 7), 2 + round % 3, 0.5);
+            end
+            cycles(30);
+            traffic_on = 0;
+            drain();
+            note($sformatf("%0d writes in mixed traffic kept by their bound at a core reset", writes_kept_by_bound - kept_before));
+            if (writes_kept_by_bound == kept_before)
+                error("no write in mixed traffic reached its bound before a core reset");
+        endtask
+
         // everything at random
         static task test_random();
             preload(0, 15);
@@ -2124,7 +2555,9 @@ module vesoul_rf_tb;
         for (int row = 0; row < 1024; row++) begin
             shadow[row] = '0;
             known[row] = 32'h0;
+            row_reader[row] = -1;
         end
+        writes_kept_by_bound = 0;
         lane_out[0] = '0;
         lane_out[1] = '0;
         lane_out[2] = '0;
@@ -2143,6 +2576,7 @@ module vesoul_rf_tb;
         writes_accepted = 0;
         request_shown_resets = 0;
         last_reset_edge = 0;
+        last_release_edge = 0;
         last_accept_edge = 0;
         last_request_edge = 0;
         last_write_edge = 0;
@@ -2190,14 +2624,42 @@ module vesoul_rf_tb;
             end
         join_none
 
-        // both resets for a few cycles, released apart
-        #(8.0 * core_period + 0.3);
-        core_rst_n = 1'b1;
-        #(2.0 * apb_period + 1.1);
-        apb_rst_n = 1'b1;
-        sequences::cycles(6);
-        sequences::wait_readies(20);
+        // A run may list tests, separated by commas. Each starts as in a run of its own: from both resets
+        // and from the seed.
+        tests.delete();
+        begin
+            int start;
+            start = 0;
+            for (int position = 0; position <= test_name.len(); position++)
+                if (position == test_name.len() || test_name[position] == ",") begin
+                    tests.push_back(test_name.substr(start, position - 1));
+                    start = position + 1;
+                end
+        end
+
+        foreach (tests[index]) begin
+            test_name = tests[index];
 
+            // both resets for a few cycles, released apart
+            if (index > 0) begin
+                sequences::drain();
+                core_rst_n = 1'b0;
+                apb_rst_n = 1'b0;
+            end
+            #(8.0 * core_period + 0.3);
+            core_rst_n = 1'b1;
+            #(2.0 * apb_period + 1.1);
+            apb_rst_n = 1'b1;
+            sequences::cycles(6);
+            sequences::wait_readies(20);
+
+            void'($urandom(seed));
+            run_test();
+        end
+        finish_run();
+    end
+
+    task automatic run_test();
         case (test_name)
             "directed":   sequences::test_directed();
             "order":      sequences::test_order();
@@ -2211,9 +2673,9 @@ module vesoul_rf_tb;
             "bist_port":  sequences::test_bist_port();
             "apb":        sequences::test_apb();
             "random":     sequences::test_random();
+            "write_age":  sequences::test_write_age();
             default:      error($sformatf("unknown test %s", test_name));
         endcase
-        finish_run();
-    end
+    endtask
 
 endmodule
