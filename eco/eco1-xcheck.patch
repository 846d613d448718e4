diff --git a/tests/xcheck/vesoul_rf_xcheck_tb.v b/tests/xcheck/vesoul_rf_xcheck_tb.v
index 49fb283..24c5913 100644
--- a/tests/xcheck/vesoul_rf_xcheck_tb.v
+++ b/tests/xcheck/vesoul_rf_xcheck_tb.v
@@ -129,6 +129,13 @@ module vesoul_rf_xcheck_tb;
     end
   endtask
 
+  // In a netlist the chains are stitched, and in functional mode scan_out shows the last flop of
+  // each chain, which may hold data that is never reset. +scan_stitched leaves scan_out unchecked.
+  reg scan_stitched = 1'b0;
+
+  initial
+    scan_stitched = $test$plusargs("scan_stitched");
+
   always @(negedge core_clk) begin
     if (core_edges >= CHECK_EDGE) begin
       core_samples = core_samples + 1;
@@ -139,7 +146,7 @@ module vesoul_rf_xcheck_tb;
       if (^opnd_lane_mask === 1'bx) flag("opnd_lane_mask", opnd_lane_mask);
       if (^test_bist_done === 1'bx) flag("test_bist_done", test_bist_done);
       if (^test_bist_fail === 1'bx) flag("test_bist_fail", test_bist_fail);
-      if (^scan_out === 1'bx) flag("scan_out", scan_out);
+      if (!scan_stitched && ^scan_out === 1'bx) flag("scan_out", scan_out);
     end
   end
 
@@ -236,6 +243,82 @@ module vesoul_rf_xcheck_tb;
     end
   end
 
+  // Release 1.1: a write ages while a stream of requests reads other rows of its bank, and a core
+  // reset drops it while it is aged. Each stream request reads bank 0 (r4 to r60) and banks 1 and 2
+  // in the same row group, so every request wants bank 0 in its grant cycle and the lone write to
+  // warp 6 r0 never finds a free cycle there.
+  reg request_taken = 1'b0;
+  reg write_taken = 1'b0;
+
+  always @(posedge core_clk) begin
+    request_taken = req_valid === 1'b1 && req_ready === 1'b1;
+    write_taken = wb_valid === 1'b1 && wb_ready === 1'b1;
+  end
+
+  integer stream_sent = 0;
+
+  task automatic stream_step;
+    reg [3:0] group;
+    begin
+      @(negedge core_clk);
+      if (request_taken || req_valid !== 1'b1) begin
+        group = 4'd1 + stream_sent % 15;
+        req_warp = stream_sent % 16;
+        req_src0 = {group, 2'd0};
+        req_src1 = {group, 2'd1};
+        req_src2 = {group, 2'd2};
+        req_swizzle = 24'd0;
+        req_lane_mask = 16'hffff;
+        req_tag = 8'h20 + stream_sent[7:0];
+        stream_sent = stream_sent + 1;
+      end
+      req_valid = 1'b1;
+    end
+  endtask
+
+  // Edges from the aged write's acceptance to the reset, and from the reset pin's release to the
+  // first accesses.
+  reg aging = 1'b0;
+  integer aging_edges = 0;
+  integer aging_misses = 0;
+  reg released = 1'b0;
+  integer release_edges = 0;
+  integer request_edge = 0;
+  integer write_edge = 0;
+
+  always @(posedge core_clk) begin
+    if (aging) begin
+      aging_edges = aging_edges + 1;
+      if (!(req_valid === 1'b1 && req_ready === 1'b1))
+        aging_misses = aging_misses + 1;
+    end
+    if (released) begin
+      release_edges = release_edges + 1;
+      if (request_edge == 0 && req_valid === 1'b1 && req_ready === 1'b1)
+        request_edge = release_edges;
+      if (write_edge == 0 && wb_valid === 1'b1 && wb_ready === 1'b1)
+        write_edge = release_edges;
+    end
+  end
+
+  // sets after the reset from rows written before it (8'hfe) and from the row written after it (8'hfd)
+  integer reset_sets = 0;
+  integer rewritten_sets = 0;
+
+  always @(negedge core_clk) begin
+    if (opnd_valid === 1'b1 && (opnd_tag === 8'hfe || opnd_tag === 8'hfd)) begin
+      if (opnd_tag === 8'hfe)
+        reset_sets = reset_sets + 1;
+      else
+        rewritten_sets = rewritten_sets + 1;
+      if (^{opnd_src0, opnd_src1, opnd_src2} === 1'bx) begin
+        $display("XCHECK ERROR %0t: opnd_src has unknown bits in set %0h after the second core reset",
+                 $realtime, opnd_tag);
+        errors = errors + 1;
+      end
+    end
+  end
+
   // sequence
   integer step;
 
@@ -285,6 +368,85 @@ module vesoul_rf_xcheck_tb;
       $display("XCHECK ERROR the set from written rows was seen %0d times", known_sets);
       errors = errors + 1;
     end
+
+    // Release 1.1: lone partial write to warp 6 r0 under the stream, four requests after it starts.
+    // With the write accepted at edge w it is aged at edge w + 17 and, being partial, commits no
+    // earlier than edge w + 19. The reset pin falls before edge w + 16, so the internal reset rises
+    // at edge w + 17 or w + 18 and meets the head aged and uncommitted.
+    repeat (4) stream_step;
+
+    // lone write
+    wb_valid = 1'b1;
+    wb_warp = 4'd6;
+    wb_reg = 6'd0;
+    wb_data = {16{32'h5a5a_a5a5}};
+    wb_half_mask = 32'h0000_ffff;
+    stream_step;
+    while (!write_taken)
+      stream_step;
+    wb_valid = 1'b0;
+    wb_data = 512'd0;
+    wb_half_mask = 32'd0;
+
+    // reset while aged
+    aging = 1'b1;
+    repeat (15) stream_step;
+    core_rst_n = 1'b0;
+    while (req_ready === 1'b1)
+      stream_step;
+    req_valid = 1'b0;
+    aging = 1'b0;
+
+    // Offer a read of rows written before the reset and a write of one of them as the pin rises, so
+    // both go in at the first edge with the readies high. The write is held until that read has
+    // issued, and a second read then returns it.
+    repeat (8) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    released = 1'b1;
+    req_valid = 1'b1;
+    req_warp = 4'd3;
+    req_src0 = 6'd8;
+    req_src1 = 6'd9;
+    req_src2 = 6'd10;
+    req_swizzle = 24'd0;
+    req_lane_mask = 16'hffff;
+    req_tag = 8'hfe;
+    wb_valid = 1'b1;
+    wb_warp = 4'd3;
+    wb_reg = 6'd8;
+    wb_data = {16{32'h4080_0000}};
+    wb_half_mask = 32'hffff_ffff;
+    while (request_edge == 0 || write_edge == 0) begin
+      @(negedge core_clk);
+      if (request_edge != 0)
+        req_valid = 1'b0;
+      if (write_edge != 0) begin
+        wb_valid = 1'b0;
+        wb_data = 512'd0;
+        wb_half_mask = 32'd0;
+      end
+    end
+    released = 1'b0;
+    request(4'd3, 6'd8, 6'd8, 6'd8, 24'd0, 16'hffff, 8'hfd);
+    repeat (40) @(negedge core_clk);
+
+    // release 1.1 checks
+    $display("XCHECK aged write: %0d stream requests, %0d of %0d edges after the write without one; first read and write %0d and %0d edges after the pin rose",
+             stream_sent, aging_misses, aging_edges, request_edge, write_edge);
+    if (aging_misses != 0 || aging_edges < 17) begin
+      $display("XCHECK ERROR the stream did not take bank 0 at every edge until the reset, so the write may not have aged");
+      errors = errors + 1;
+    end
+    // The internal reset falls at the second or third edge after the pin rises.
+    if (request_edge != write_edge || request_edge > 4) begin
+      $display("XCHECK ERROR the read and the write after the reset were not both accepted in the first cycle after it");
+      errors = errors + 1;
+    end
+    if (reset_sets != 1 || rewritten_sets != 1) begin
+      $display("XCHECK ERROR after the second reset the sets 8'hfe and 8'hfd were seen %0d and %0d times (expected 1, 1)",
+               reset_sets, rewritten_sets);
+      errors = errors + 1;
+    end
     if (core_samples == 0 || apb_samples == 0) begin
       $display("XCHECK ERROR no samples were checked");
       errors = errors + 1;
