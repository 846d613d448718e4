diff --git a/model/murphi/rf_pipeline.m b/model/murphi/rf_pipeline.m
index d2c5268..aed343c 100644
--- a/model/murphi/rf_pipeline.m
+++ b/model/murphi/rf_pipeline.m
@@ -37,6 +37,11 @@ const
   WATCHDOG: 1;
   -- 1: also require every write to commit within STALL_LIMIT edges
   WRITE_WATCHDOG: 0;
+  -- edges a head may wait before it competes at priority 2, 0 for the release 1.0 arbiter
+  -- in which only the head of a full queue does
+  AGE_LIMIT: 16;
+  -- 1: an aged head takes its bank even while a read of its row holds it
+  AGE_FAULT: 0;
   -- 0: every write carries zeros and partial writes cover the low half only, which leaves
   -- the data check out and keeps the progress runs small
   DATA: 1;
@@ -88,6 +93,8 @@ type
     head: Slot;
     count: 0..WRITE_DEPTH;
     merging: boolean;
+    -- edges waited by the shown head, held at AGE_LIMIT once it is aged
+    age: 0..AGE_LIMIT;
   end;
 
   GrantKind: enum {Idle, ReadGrant, WriteGrant, MergeCommit};
@@ -156,6 +163,24 @@ begin
   return false;
 end;
 
+-- head of the bank's write queue is shown to the arbiter
+function HeadShown(queue: WriteQueue): boolean;
+begin
+  return queue.count > 0 & !queue.slot[queue.head].decoding;
+end;
+
+function Aged(queue: WriteQueue): boolean;
+begin
+  return AGE_LIMIT > 0 & queue.age = AGE_LIMIT;
+end;
+
+-- full or aged, for priority 2
+function WriteUrgent(queue: WriteQueue): boolean;
+begin
+  if Aged(queue) then return true; end;
+  return queue.count = WRITE_DEPTH & !queue.slot[(queue.head + 1) % WRITE_DEPTH].decoding;
+end;
+
 -- head of the bank's write queue may take the bank
 function WriteCandidate(b: Bank): boolean;
 begin
@@ -290,8 +315,7 @@ begin
     alias queue: writeQueue[bank] do
       if queue.merging then
         kind[bank] := MergeCommit;
-      elsif queue.count = WRITE_DEPTH & !queue.slot[(queue.head + 1) % WRITE_DEPTH].decoding
-            & WriteCandidate(bank) then
+      elsif WriteUrgent(queue) & (WriteCandidate(bank) | (AGE_FAULT = 1 & Aged(queue))) then
         kind[bank] := WriteGrant;
       else
         found := false;
@@ -425,6 +449,13 @@ begin
           end;
         end;
       end;
+
+      -- head age from the head shown before this edge
+      if committed | !HeadShown(oldQueue[bank]) then
+        queue.age := 0;
+      elsif queue.age < AGE_LIMIT then
+        queue.age := queue.age + 1;
+      end;
     end;
   end;
 
@@ -546,9 +577,12 @@ begin
   else
     stall := stall + 1;
   end;
+  -- an all-zero write makes no access, so it never commits and is not waited for
   count := 0;
   for bank: Bank do
-    if writeQueue[bank].count > 0 then count := 1; end;
+    for t: Slot do
+      if writeQueue[bank].slot[t].valid & writeQueue[bank].slot[t].mask != NoHalf then count := 1; end;
+    end;
   end;
   if count = 0 then
     writeStall := 0;
@@ -609,6 +643,7 @@ begin
     writeQueue[bank].head := 0;
     writeQueue[bank].count := 0;
     writeQueue[bank].merging := false;
+    writeQueue[bank].age := 0;
   end;
   requestReady := true;
   writeReady := true;
@@ -617,6 +652,11 @@ begin
   offered := 0;
 end;
 
+invariant "an aged head is shown"
+  forall b: Bank do
+    Aged(writeQueue[b]) -> HeadShown(writeQueue[b])
+  end;
+
 invariant "sets leave in order from their own entries"
   forall p: Position do
     forall q: Position do
diff --git a/model/vesoul_rf_model.py b/model/vesoul_rf_model.py
index 4a57078..ad3637a 100644
--- a/model/vesoul_rf_model.py
+++ b/model/vesoul_rf_model.py
@@ -12,6 +12,7 @@ LANES = 16
 BANKS = 4
 REQUEST_QUEUE_DEPTH = 4
 WRITE_QUEUE_DEPTH = 2
+WRITE_AGE_LIMIT = 16
 FULL_MASK = (1 << 32) - 1
 
 
@@ -180,20 +181,24 @@ class Pipeline:
     write_ready: 'count' raises wb_ready only when every write queue holds at most one
     write after the edge; 'predict' also counts a read-merge-write finishing at the next edge.
     write_decode: 'registered' decodes a write's hold in the cycle after its acceptance edge, so
-    it competes from the second cycle on; 'pins' decodes it at acceptance from the wb_* pins."""
+    it competes from the second cycle on; 'pins' decodes it at acceptance from the wb_* pins.
+    age_limit: edges a head may wait before it competes at priority 2, with 0 for the release 1.0
+    arbiter."""
 
     def __init__(self, entries=2, release='issue', write_ready='count', with_data=False, seed=0,
-                 write_decode='registered'):
+                 write_decode='registered', age_limit=WRITE_AGE_LIMIT):
         self.entries = entries
         self.release = release
         self.write_ready = write_ready
         self.write_decode = write_decode
+        self.age_limit = age_limit
         self.with_data = with_data
         self.edge = 0
         self.queue = []
         self.requests = []
         self.write_queues = [deque() for _ in range(BANKS)]
         self.merge_second = [None] * BANKS
+        self.age = [0] * BANKS
         self.next_drain = 0
         self.req_ready = True
         self.wb_ready = True
@@ -203,6 +208,7 @@ class Pipeline:
         self.write_count = 0
         self.drained = []
         self.bank_busy = [0] * BANKS
+        self.longest_write_wait = 0
         self.trace = []
 
     # storage with unknown initial contents
@@ -246,6 +252,8 @@ class Pipeline:
         grants = []
         commits = []
 
+        heads = [queue[0] if queue and self.write_decoded(queue[0]) else None for queue in self.write_queues]
+
         # per-bank priority select
         for bank in range(BANKS):
             queue = self.write_queues[bank]
@@ -253,8 +261,9 @@ class Pipeline:
                 commits.append(self.merge_second[bank])
                 self.bank_busy[bank] += 1
                 continue
-            head = queue[0] if queue and self.write_decoded(queue[0]) else None
-            if head is not None and self.write_queue_full(queue) and not self.write_held(head):
+            head = heads[bank]
+            urgent = self.write_queue_full(queue) or self.write_aged(bank)
+            if head is not None and urgent and not self.write_held(head):
                 grants.append(('write', head))
                 self.bank_busy[bank] += 1
                 continue
@@ -300,9 +309,19 @@ class Pipeline:
         for write in commits:
             self.write_queues[write.bank].popleft()
             write.commit_edge = edge
+            self.longest_write_wait = max(self.longest_write_wait, edge - write.edge)
             for request in self.queue:
                 for read in request.reads:
                     read.holds.discard(write.number)
+
+        # head age, counted from the heads shown before this edge
+        committed = set(write.bank for write in commits)
+        for bank in range(BANKS):
+            if heads[bank] is None or bank in committed:
+                self.age[bank] = 0
+            else:
+                self.age[bank] = min(self.age[bank] + 1, self.age_limit)
+
         for bank in range(BANKS):
             for write in self.write_queues[bank]:
                 if self.write_decode == 'pins':
@@ -399,6 +418,9 @@ class Pipeline:
             return len(queue) == WRITE_QUEUE_DEPTH
         return sum(1 for write in queue if write.edge < self.edge) == WRITE_QUEUE_DEPTH
 
+    def write_aged(self, bank):
+        return self.age_limit > 0 and self.age[bank] == self.age_limit
+
     def write_held(self, write):
         return bool(write.holds) or write.held_decode
 
@@ -495,16 +517,19 @@ def conflict_free_request(rng, tag):
 
 
 def predict(entries, seeds=4, sets=5000, release='issue', write_ready='count', write_rate=0.25,
-            write_decode='registered'):
+            write_decode='registered', age_limit=WRITE_AGE_LIMIT):
     rates = []
     worst = 0
+    write_wait = 0
     for seed in range(1, seeds + 1):
         rng = random.Random(seed)
-        pipeline = Pipeline(entries, release, write_ready, seed=seed, write_decode=write_decode)
+        pipeline = Pipeline(entries, release, write_ready, seed=seed, write_decode=write_decode,
+                            age_limit=age_limit)
         rate, latencies = run_stream(pipeline, sets, sustained_request, sustained_write, write_rate, rng)
         rates.append(rate)
         worst = max(worst, max(latencies))
-    return sum(rates) / len(rates), min(rates), worst
+        write_wait = max(write_wait, pipeline.longest_write_wait)
+    return sum(rates) / len(rates), min(rates), worst, write_wait
 
 
 def predict_conflict_free(entries, release='issue', write_ready='count', sets=2000, write_decode='registered'):
@@ -571,13 +596,19 @@ def main():
         return 0
 
     print('Sustained workload, write rate 0.25 per cycle, a quarter partial, 4 seeds x 5000 sets')
-    print('%-8s %-8s %-8s %-11s %10s %10s %12s' % ('entries', 'release', 'wb_ready', 'decode', 'sets/cycle', 'worst seed', 'max latency'))
-    choices = [('issue', 'count', 'registered'), ('issue', 'count', 'pins'), ('issue', 'predict', 'registered'),
-               ('drain', 'count', 'registered'), ('drain', 'predict', 'registered')]
-    for release, write_ready, write_decode in choices:
+    print('%-8s %-8s %-8s %-11s %9s %10s %10s %12s %11s' % (
+        'entries', 'release', 'wb_ready', 'decode', 'age limit', 'sets/cycle', 'worst seed', 'max latency',
+        'write wait'))
+    # age limit 0 is the release 1.0 arbiter
+    choices = [('issue', 'count', 'registered', WRITE_AGE_LIMIT), ('issue', 'count', 'registered', 0),
+               ('issue', 'count', 'pins', WRITE_AGE_LIMIT), ('issue', 'predict', 'registered', WRITE_AGE_LIMIT),
+               ('drain', 'count', 'registered', WRITE_AGE_LIMIT), ('drain', 'predict', 'registered', WRITE_AGE_LIMIT)]
+    for release, write_ready, write_decode, age_limit in choices:
         for entries in (1, 2, 3):
-            mean, low, worst = predict(entries, release=release, write_ready=write_ready, write_decode=write_decode)
-            print('%-8d %-8s %-8s %-11s %10.3f %10.3f %12d' % (entries, release, write_ready, write_decode, mean, low, worst))
+            mean, low, worst, write_wait = predict(entries, release=release, write_ready=write_ready,
+                                                   write_decode=write_decode, age_limit=age_limit)
+            print('%-8d %-8s %-8s %-11s %9d %10.3f %10.3f %12d %11d' % (
+                entries, release, write_ready, write_decode, age_limit, mean, low, worst, write_wait))
     print()
     print('Conflict-free stream, banks 0-2, writes to bank 3 at 0.25 per cycle')
     print('%-8s %-8s %-11s %10s %12s %12s' % ('entries', 'release', 'decode', 'sets/cycle', 'min latency', 'max latency'))
diff --git a/tests/model_check.py b/tests/model_check.py
index b9fc7bc..ac7587d 100644
--- a/tests/model_check.py
+++ b/tests/model_check.py
@@ -6,6 +6,8 @@ Usage:
   model_check.py --bench PATH [--seed N]    run an already built bench binary
   model_check.py --trace FILE               check a saved trace ('-' for standard input)
 
+--build DIR builds the bench there instead, and --test NAME traces another run of the bench.
+
 Every epoch is also replayed edge by edge through the cycle model, with the trace's requests and
 writes offered at the edges the bench had them accepted. Each acceptance must find the model's
 ready high, and each set must leave at the edge the model predicts. The bench's TRACE Y lines give
@@ -17,7 +19,8 @@ them. The model's own traces have none, so their readies are not compared.
 first lane whose expected value is fully known there (or in a later O line if it has none), to
 show that the check fails on a bad trace. --corrupt-edge N moves the Nth O line one edge later.
 --corrupt-ready N flips wb_ready in the Nth Y line.
---write-decode picks the model's write hold decode ('pins' is the earlier RTL).
+--write-decode picks the model's write hold decode ('pins' is the earlier RTL), and --age-limit
+the model's write age limit (0 is the release 1.0 arbiter).
 Exit status: 0 when every set and ready matches, 1 on a mismatch, 2 when the trace cannot be produced or parsed.
 """
 
@@ -173,7 +176,7 @@ def check(events, limit=10, corrupt_line=None):
     return not errors
 
 
-def replay(events, write_decode='registered', entries=2, limit=10):
+def replay(events, write_decode='registered', entries=2, limit=10, age_limit=model.WRITE_AGE_LIMIT):
     """Edge-exact agreement of the trace with the cycle model; returns the list of differences."""
     errors = []
     epochs = split_epochs(events)
@@ -218,7 +221,7 @@ def replay(events, write_decode='registered', entries=2, limit=10):
                 if (edge in writes and not wb_ready) or (edge in requests and not req_ready):
                     errors.append('line %d: a transfer accepted at edge %d with its ready low in the trace' % (number, edge))
 
-        pipeline = model.Pipeline(entries, write_decode=write_decode)
+        pipeline = model.Pipeline(entries, write_decode=write_decode, age_limit=age_limit)
         last = max(event[1] for event in epoch)
         edge = 0
         while edge < last or (final and len(pipeline.drained) < len(pipeline.requests) and edge < last + 200):
@@ -259,7 +262,8 @@ def replay(events, write_decode='registered', entries=2, limit=10):
         print('TIMING ' + error)
     if len(errors) > limit:
         print('TIMING ... %d more' % (len(errors) - limit))
-    print('timing (write decode %s): %d sets compared edge for edge, %d differences' % (write_decode, compared, len(errors)))
+    print('timing (write decode %s, age limit %d): %d sets compared edge for edge, %d differences' % (
+        write_decode, age_limit, compared, len(errors)))
     if ready_compared:
         print('readies: %d edges compared, %d wb_ready and %d req_ready differences' % (
             ready_compared, ready_differences['wb_ready'], ready_differences['req_ready']))
@@ -268,7 +272,7 @@ def replay(events, write_decode='registered', entries=2, limit=10):
     return not errors
 
 
-def build_bench():
+def build_bench(build=None):
     config_path = os.path.join(ROOT, 'design.json')
     if not os.path.exists(config_path):
         raise TraceError('design.json not found, so the bench cannot be built')
@@ -280,7 +284,7 @@ def build_bench():
     verilator = shutil.which('verilator')
     if verilator is None:
         raise TraceError('verilator not found')
-    build = os.path.join(ROOT, 'build', 'model', 'bench')
+    build = os.path.abspath(build or os.path.join(ROOT, 'build', 'model', 'bench'))
     os.makedirs(build, exist_ok=True)
 
     # kit clock gate as a plain latch, since the kit's model is built on timing primitives
@@ -314,12 +318,12 @@ def build_bench():
     return os.path.join(build, 'vesoul_rf_bench'), design
 
 
-def run_bench(binary, seed, design):
+def run_bench(binary, seed, design, test='random'):
     period = None
     clocks = (design or {}).get('clocks') or []
     if clocks:
         period = clocks[0].get('period_ns')
-    command = [binary, '+test=random', '+seed=%d' % seed, '+trace']
+    command = [os.path.abspath(binary), '+test=%s' % test, '+seed=%d' % seed, '+trace']
     if period is not None:
         command.append('+period_ns=%s' % period)
     try:
@@ -344,6 +348,9 @@ def main():
     parser.add_argument('--corrupt-edge', type=int, default=0, metavar='N')
     parser.add_argument('--corrupt-ready', type=int, default=0, metavar='N')
     parser.add_argument('--write-decode', choices=['registered', 'pins'], default='registered')
+    parser.add_argument('--age-limit', type=int, default=model.WRITE_AGE_LIMIT, metavar='EDGES')
+    parser.add_argument('--test', default='random')
+    parser.add_argument('--build', metavar='DIR')
     arguments = parser.parse_args()
 
     try:
@@ -359,8 +366,8 @@ def main():
                     with open(config_path) as handle:
                         design = json.load(handle)
             else:
-                binary, design = build_bench()
-            lines = run_bench(binary, arguments.seed, design)
+                binary, design = build_bench(arguments.build)
+            lines = run_bench(binary, arguments.seed, design, arguments.test)
         from_bench = any(line.startswith('BENCH ') for line in lines)
         events = parse(lines, ready_required=from_bench)
         corrupt_line = corrupt_target(events, arguments.corrupt_output) if arguments.corrupt_output else None
@@ -379,7 +386,7 @@ def main():
         return 2
 
     data_ok = check(events, corrupt_line=corrupt_line)
-    timing_ok = replay(events, arguments.write_decode)
+    timing_ok = replay(events, arguments.write_decode, age_limit=arguments.age_limit)
     if data_ok and timing_ok:
         print('MODEL CHECK PASS')
         return 0
