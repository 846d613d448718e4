diff --git a/rtl/rf_bank_arbiter.v b/rtl/rf_bank_arbiter.v
index 4b8c93b..e0d1906 100644
--- a/rtl/rf_bank_arbiter.v
+++ b/rtl/rf_bank_arbiter.v
@@ -1,8 +1,9 @@
 // Bank arbiter and set tracker. Each cycle every bank goes to one access at most, taken in this
-// order: the second cycle of a read-merge-write, the head of a full write queue, the unread sources
-// of eligible requests (oldest first) and the head of any other write queue. A held candidate is
-// skipped. A request is eligible when its collector entry will be free at the edge its operands
-// land, which we work out one cycle ahead from a landing countdown kept for every undrained request.
+// order: the second cycle of a read-merge-write, the urgent head of a write queue (full or aged),
+// the unread sources of eligible requests (oldest first) and the head of any other write queue. A
+// held candidate is skipped. A request is eligible when its collector entry will be free at the
+// edge its operands land, which we work out one cycle ahead from a landing countdown kept for every
+// undrained request.
 module rf_bank_arbiter #(
   parameter ENTRIES = 2
 ) (
@@ -30,7 +31,7 @@ module rf_bank_arbiter #(
   output [2:0]             drained_early,
 
   input  [3:0]             write_valid,
-  input  [3:0]             write_full,
+  input  [3:0]             write_urgent,
   input  [3:0]             write_partial,
   input  [3:0]             write_held,
   input  [31:0]            write_row,
@@ -95,11 +96,11 @@ module rf_bank_arbiter #(
       end
 
       wire read_any = earlier[CANDIDATES];
-      wire write_urgent = write_full[bank] & ~write_held[bank];
+      wire write_first = write_urgent[bank] & ~write_held[bank];
       wire write_waiting = write_valid[bank] & ~write_held[bank];
 
-      assign take_write[bank] = ~merge_cycle[bank] & (write_urgent | (write_waiting & ~read_any));
-      assign take_read[bank] = ~merge_cycle[bank] & ~write_urgent & read_any;
+      assign take_write[bank] = ~merge_cycle[bank] & (write_first | (write_waiting & ~read_any));
+      assign take_read[bank] = ~merge_cycle[bank] & ~write_first & read_any;
       assign bank_grant[CANDIDATES*bank+CANDIDATES-1:CANDIDATES*bank] = first & {CANDIDATES{take_read[bank]}};
 
       wire write_access = merge_cycle[bank] | take_write[bank];
diff --git a/rtl/rf_wb_buffer.v b/rtl/rf_wb_buffer.v
index 602db81..bffe3cd 100644
--- a/rtl/rf_wb_buffer.v
+++ b/rtl/rf_wb_buffer.v
@@ -4,7 +4,11 @@
 // decode which unread sources in the request queue name its row (all of them were accepted no later
 // than the write) and load that hold at the following edge, so a write can take its bank from the
 // second cycle after acceptance. A write with an all-zero half mask is dropped at that decode.
-module rf_wb_buffer (
+// A head that has waited WRITE_AGE_LIMIT edges without committing is aged, and an aged head is
+// urgent like the head of a full queue until it commits.
+module rf_wb_buffer #(
+  parameter WRITE_AGE_LIMIT = 16
+) (
   input           clk,
   input           rst,
   input           scan_en,
@@ -26,7 +30,7 @@ module rf_wb_buffer (
 
   output          ready,
   output [3:0]    head_valid,
-  output [3:0]    head_full,
+  output [3:0]    head_urgent,
   output [3:0]    head_partial,
   output [3:0]    head_held,
   output [31:0]   head_row,
@@ -58,6 +62,8 @@ module rf_wb_buffer (
   reg [3:0] head_partial_q;
   reg [3:0] head_held_q;
   reg [31:0] head_row_q;
+  reg [15:0] age_q;
+  reg [3:0] aged_q;
   reg ready_q;
 
   wire [4095:0] slot_data;
@@ -168,6 +174,23 @@ module rf_wb_buffer (
     end
   end
 
+  // Head age. The count runs on every edge at which a shown head does not commit, and clears at a
+  // commit and while no head is shown. Once the flag is set the count is free to wrap.
+  localparam [3:0] AGE_LAST = WRITE_AGE_LIMIT - 1;
+  reg [3:0] age_run;
+  reg [15:0] age_next;
+  reg [3:0] aged_next;
+
+  always @* begin
+    for (bank = 0; bank < 4; bank = bank + 1) begin
+      age_run[bank] = head_valid_q[bank] & ~commit[bank];
+      age_next[4*bank +: 4] = age_run[bank] ? age_q[4*bank +: 4] + 4'd1 : 4'd0;
+      aged_next[bank] = age_run[bank] & (aged_q[bank] | (age_q[4*bank +: 4] == AGE_LAST));
+    end
+  end
+
+  // head_full_q holds the urgent flag (full or aged). It keeps its release 1.0 name, which its
+  // placed instance carries.
   always @(posedge clk) begin
     if (rst) begin
       valid_q <= 8'd0;
@@ -182,6 +205,8 @@ module rf_wb_buffer (
       head_partial_q <= 4'd0;
       head_held_q <= 4'd0;
       head_row_q <= 32'd0;
+      age_q <= 16'd0;
+      aged_q <= 4'd0;
       ready_q <= 1'b1;
     end else begin
       valid_q <= valid_next;
@@ -192,10 +217,12 @@ module rf_wb_buffer (
       head_q <= head_next;
       tail_q <= tail_next;
       head_valid_q <= head_valid_next;
-      head_full_q <= full_kept;
+      head_full_q <= full_kept | aged_next;
       head_partial_q <= head_partial_next;
       head_held_q <= head_held_next;
       head_row_q <= head_row_next;
+      age_q <= age_next;
+      aged_q <= aged_next;
       ready_q <= ~|full_next;
     end
   end
@@ -241,7 +268,7 @@ module rf_wb_buffer (
   // outputs
   assign ready = ready_q;
   assign head_valid = head_valid_q;
-  assign head_full = head_full_q;
+  assign head_urgent = head_full_q;
   assign head_partial = head_partial_q;
   assign head_held = head_held_q;
   assign head_row = head_row_q;
diff --git a/rtl/vesoul_rf.v b/rtl/vesoul_rf.v
index 649e86f..de1e526 100644
--- a/rtl/vesoul_rf.v
+++ b/rtl/vesoul_rf.v
@@ -139,7 +139,7 @@ module vesoul_rf #(
   // write queues
   wire [3:0] write_commit;
   wire [3:0] write_head_valid;
-  wire [3:0] write_head_full;
+  wire [3:0] write_head_urgent;
   wire [3:0] write_head_partial;
   wire [3:0] write_head_held;
   wire [31:0] write_head_row;
@@ -165,7 +165,7 @@ module vesoul_rf #(
     .commit              (write_commit),
     .ready               (write_ready),
     .head_valid          (write_head_valid),
-    .head_full           (write_head_full),
+    .head_urgent         (write_head_urgent),
     .head_partial        (write_head_partial),
     .head_held           (write_head_held),
     .head_row            (write_head_row),
@@ -216,7 +216,7 @@ module vesoul_rf #(
     .undrained_after      (undrained_after),
     .drained_early          (drained_early),
     .write_valid          (write_head_valid),
-    .write_full           (write_head_full),
+    .write_urgent         (write_head_urgent),
     .write_partial        (write_head_partial),
     .write_held           (write_head_held),
     .write_row            (write_head_row),
