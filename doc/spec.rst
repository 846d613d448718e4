Vesoul-RF specification
=======================

Vesoul-RF is the unified register file and operand network of one shader core. It stores 16 warps
of 64 registers, each 16 lanes of 32 bits (64 KB), in four banks of two 256x256 SRAMs. Every cycle
it can accept one request for three source registers from the warp scheduler, read them, collect
them, swizzle the FP16 halves and hand a 1,536-bit operand set to the execution lanes. Results come
back from the writeback arbiter with a mask per 16-bit half. The block is implemented flat in ASAP7
as one level, ``vesoul_rf``, at 1.06 GHz.

What is seen at the ports and registers, including every ordering and reset rule, is given in the
interface description (Vesoul-RF interface). This document is the design behind it, with the floorplan, the clock and
power plans and the sizes they were derived from. The design review table (Vesoul-RF design review) lists the faults found
in the plan and where each fix lives.

RTL freeze: the RTL (``rtl/``) was frozen at commit 44fb2a6, the RTL of the first whole sign-off
run of the routed design (run route-2). The only change since is the write age limit of release
1.1. A later change needs a reason from a report, a review or a failing test, written in its commit.

Releases: release 1.0 (commit 42dc8a1) is the first signed-off database. Release 1.1 (commit
ab0d41c) added the write age limit (`Write age limit (release 1.1)`_) as an ECO on that database.
Release 1.2 is a new implementation of release 1.1's function from its RTL, which ``rtl/`` now
holds, with the clock schedule and spare cells of `Hold and power recovery (release 1.2)`_. Where a
rule below differs between releases, the text names the release.


Block overview
--------------

::

                       wb_* (north)
                            |
     req_* ---> request ---> bank ----> bank 0..3 -----> crossbar ---> collectors ---> swizzle ---> opnd_*
     (west)     queue        arbiter    (2 macros each)  per half      per half        and output   (east)
                  |            ^            ^
                  +-- hazards -+-- write queues (per bank)
                                            ^
                 APB registers <-- sync --> BIST controller
                 (apb_clk)                  (core_clk)

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - Module
     - Function
     - Cells
     - Flops
   * - ``rf_req_queue``
     - four-deep request queue, registered ``req_ready``, bank, equal-source and hazard decode
     - 1,500
     - 330
   * - ``rf_bank_arbiter``
     - one-cycle grant per bank, entry allocation, read-merge-write sequencing, holds
     - 2,500
     - 100
   * - ``rf_bank`` (x4)
     - two ``rf_sram``, read registers, merge and BIST multiplexers, BIST compare
     - 4 x 3,200
     - 2,056
   * - ``rf_crossbar`` (x2)
     - per-entry bank multiplexers for one lane half
     - 2 x 3,300
     - 0
   * - ``rf_collector`` (x2)
     - ``COLLECTOR_ENTRIES`` entries of three 256-bit operands, drain multiplexer
     - 2 x 2,400
     - 3,072
   * - ``rf_swizzle`` (x2)
     - half select, absolute value, negate, per-lane output register
     - 2 x 2,800
     - 1,561
   * - ``rf_wb_buffer``
     - four per-bank write queues of two entries, data and mask staging, ``wb_ready``
     - 6,500
     - 4,992
   * - ``rf_mbist``
     - March C- controller and the core side of the APB handshake
     - 600
     - 40
   * - ``rf_apb_regs``
     - APB3 registers and the APB side of the handshake
     - 500
     - 60
   * - wrappers and top
     - ``rf_sram``, ``rf_clock_gate``, ``rf_sync``, ``rf_reset_sync``, glue
     - 800
     - 20

Cell and flop counts are for two collector entries, before placement. The ``rf_bank`` count
includes the per-macro multiplexers but not the hold buffers, which placement adds (see
`Cells and area`_). The flops of ``rf_swizzle`` include ``opnd_valid``, ``opnd_tag`` and
``opnd_lane_mask``.


Pipeline
--------

A request accepted at edge *a* moves through five registers. Every stage but the grant carries data
only, so the only path that cannot be cut is the grant itself.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Stage
     - Work
   * - *a*
     - accept
     - The request enters the request queue. Its bank numbers, equal sources and row hazards against
       the write queues are decoded and stored with it.
   * - *a* + 1
     - grant
     - During cycle *a* the arbiter picks at most one access per bank and drives the macros' row
       address, chip enable and write enable. The macros capture them at *a* + 1.
   * - *a* + 2
     - read
     - The macro data appears 218 ps after *a* + 1 and is captured by the read register beside the
       macro.
   * - *a* + 3
     - collect
     - Each entry's bank multiplexers steer the read registers to its operands, and the collector
       entry captures them.
   * - *a* + 4
     - pack
     - The oldest complete entry passes through the swizzle into the output register, one clock
       gate per lane. ``opnd_valid`` is high in cycle *a* + 4.

A set whose last operand lands at edge *L* loads the output register at *L* + 1 if it is the oldest.
A conflict-free stream therefore gives one set per cycle at four cycles, against the limit of seven.
The three spare cycles are kept for a repeater stage on the crossbar if placement needs one. Adding
it moves every latency by one and changes nothing else.


Bank mapping
------------

Register *r* of warp *w* is in bank ``r[1:0]`` at row ``{w, r[5:2]}``, so the row is the 8-bit macro
address and consecutive registers of a warp fall in different banks. A bank row is 512 bits. Lanes 0
to 7 (bits 255:0) are in the bank's ``lo`` macro and lanes 8 to 15 in its ``hi`` macro. Both macros of
a bank share the address and enables and always act together. The instances are ``u_bank0`` to
``u_bank3``, each with ``u_sram_lo`` and ``u_sram_hi``.

The macro (``fakeram7_256x256``, 33.25 x 84 um) has one port, a write enable and no bit mask. Its
read data appears 218 ps after the clock, and its inputs need 50 ps of setup and 50 ps of hold.
Because the library has a single typical corner, every macro figure here is an estimate.


Request queue and hazard decode
-------------------------------

The request queue has four entries. ``req_ready`` is a register that predicts a free slot after the
next edge, and it may stay high on a full queue when an entry leaves at that edge. It is then ANDed
with the inverted synchronized core reset and the inverted BIST hold, both of which are registers.

At acceptance each source's bank is stored, sources that name one register are merged so the row is
read once, and each source is compared with the rows of the writes already queued, leaving out a
write that commits at this edge. The result is a hold bit per source and write-queue slot, cleared
when that write commits. Decoding against the queues after the edge, not before, avoids a stale
hold on a slot whose write commits at the accept edge. A write accepted at the same edge is not
compared, because the read must return the row without it. The hold in the other direction, of a
write on the reads of its row, is decoded by the write queues in the cycle after the write is
accepted (see `Write queues`_).


Bank arbiter
------------

Each bank is granted to one access per cycle. The candidates, highest priority first, are:

1. the second cycle of a read-merge-write already started in that bank;
2. the head of that bank's write queue, when the queue is full or, in release 1.1, when the head
   is aged (`Write age limit (release 1.1)`_);
3. the unread sources of requests that hold or will hold a collector entry, oldest request first;
4. the head of that bank's write queue.

A held candidate is skipped. The holds keep the ordering rule of the interface:

* a write is held while any unissued read of its row, accepted at the same or an earlier edge, waits;
* a read is held while any write to its row accepted at an earlier edge has not committed. A write
  commits at its macro write edge, which for a partial write is the second cycle.

A read never waits for a write accepted later, and a write waits for a read only when that read was
accepted no later, so every hold points to an access that is older or of the same edge and of the
other kind. The holds cannot form a cycle. Younger reads cannot starve a write that an older read
waits for either, because the reads of younger requests stop once their collector entries are
taken, and the write then wins the bank. Writes to one bank commit in acceptance order, which keeps the order of writes to one row.

The grant is a priority select per bank and a row multiplexer, fed only by registers. The bank
numbers and holds are decoded into registers before a candidate first competes, so the grant cycle
carries no comparator.

Write age limit (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.0 a write that is alone in its queue competes only at priority 4, so a stream of reads
of other rows of its bank can keep it waiting without bound. The values at the ports stay right,
because a read of its row holds behind it, but a core reset can drop a write that was accepted long
before. Release 1.1 bounds the wait.

Each bank's queue keeps an age count for its head. The count is 0 at the edge at which a write
becomes the head, which is the edge that ends its decode cycle or the commit of the write ahead of
it, and it goes up by one at every later edge at which the head does not commit. At the
``WRITE_AGE_LIMIT``-th such edge (16) the head is aged, and it then competes at priority 2, like the
head of a full queue, until it commits. The write hold still comes first: an aged write is skipped
while any unissued read of its row accepted at the same or an earlier edge waits. A partial aged
write does its read cycle at priority 2 and its merge cycle at priority 1, as any partial write.

The count and the aged flag clear at every commit of the bank, whenever the queue shows no head, and
on core reset, so no age outlives the write it belongs to or a reset that drops the queue, and
neither is unknown after reset. The released full-flag register of each bank (``head_full_q``)
becomes the urgent flag and holds full or aged. It keeps its name, and the grant still reads only
registers, with the same depth.

The bound follows. Let *h* be the edge at which a write becomes the head and *g* the cycle in which
the last read of its row accepted at the same or an earlier edge is granted (none: *g* = *h*). The
write is aged by edge *h* + 16, its hold is dropped at edge *g* + 1, and it takes the bank in the
first cycle after both. It therefore commits by edge max(*h* + 16, *g* + 1) + 1 when it is full and
one edge later when it is partial. For a write accepted at edge *w* into an empty queue, *h* is
*w* + 1, so with no such read it commits by edge *w* + 19 (``WRITE_AGE_LIMIT`` + 3). A write that
finds one older write in its queue makes the queue full, so the older write takes priority 2 and
commits by *w* + 3 unless it is held, and the younger one is then the head.

Each bank has a 4-bit count and the aged flag, so the count and flag together are a 5-bit count that
stops at 16. The cost is 20 scan flops and their gates in ``rf_wb_buffer``. On the sustained
workload, about a third of the writes are alone in their queue for 16 cycles, but the banks are
about 78% busy there, so a lone write nearly always finds a cycle that no read wants long before it
ages. The bench measures the sustained rate again against 0.9.

Read-merge-write
^^^^^^^^^^^^^^^^

A write with an all-ones half mask is one macro write. An all-zero mask makes no access. Any other mask is a partial write. In its first cycle the bank reads the row, and in
the second the macro writes back the merge of its own ``rd_out`` with the queued data, selected per
16-bit half by the mask. The merge takes ``rd_out`` directly, because the read register at the macro
only captures the data at the end of that second cycle. The bank is busy for two consecutive
cycles, and priority 1 keeps anything from splitting them.


Ordering model
^^^^^^^^^^^^^^

The hold rules are model-checked at message level, with two rows in one bank (so
that the writes share one queue), three requests, three writes and a command channel of two. The
arbiter may grant in any order the holds allow, and the model checks that every read returns the row
as left by the writes accepted before it, that sets drain in order, and that nothing deadlocks. Two
deliberate variants of the rule can be selected (same-edge pairs holding both ways, and a same-edge
read not holding the write), to show that the checks catch them.

The pipeline is also modelled cycle by cycle, with the request queue, per-bank write queues with the
write's decode cycle, the priority select with holds, read-merge-write and entry allocation, at two
banks of one row, two sources, a queue of two and one entry (``make model``, rumur, four threads).
Every run must finish within five minutes. With the decode cycle the full model no longer does, so
the runs are cut down by traffic:

* the data, progress and decode-fault runs see at most seven requests and writes in all, then only
  idle edges, to a depth of 20 edges (24 with the watchdog);
* the focus runs keep traffic unbounded to depth 40 for the starvation cases, but requests read two
  registers of row 0 and every write goes to row 1 of bank 0.

States that differ only in the polarity of a register's data bit, or in the head pointer of an empty
write queue, are stored once. This loses nothing.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Time (s)
   * - Message level, as specified
     - passes
     - 12.3 M
     - 44
   * - Message level, same-edge pairs holding both ways
     - deadlock, as design review finding 4 predicted
     - 88 k
     - 0
   * - Message level, no same-edge write hold
     - stale read
     - 80 k
     - 0
   * - Pipeline, data and order (7 offers, depth 20)
     - passes
     - 944 k
     - 53
   * - Pipeline, read holds removed
     - stale read
     - 43 k
     - 0
   * - Pipeline, hold of a write also taken on the request accepted at its decode edge
     - request stuck
     - 454 k
     - 13
   * - Pipeline, hold of a write leaving out the request of its own edge
     - stale read
     - 540 k
     - 21
   * - Pipeline, write competing unheld in its decode cycle
     - stale read
     - 432 k
     - 21
   * - Pipeline, progress (no set for 10 edges is an error, 7 offers, depth 24)
     - passes
     - 1.51 M
     - 68
   * - Pipeline, hazards decoded against the queues before the edge
     - request stuck (design review finding 14)
     - 526 k
     - 12
   * - Pipeline, focus traffic, progress (depth 40)
     - passes
     - 112 k
     - 17
   * - Pipeline, focus traffic, ``wb_ready`` counting a write that commits at the edge as free
     - passes, so the variant is no longer caught
     - 133 k
     - 22
   * - Pipeline, focus traffic, a lone write under a stream of reads of other rows of its bank
     - the write waits without bound
     - 214 k
     - 19

Two of these are choices the RTL had to make. ``wb_ready`` is high only when no queue will be full
after the edge, with no credit for a commit at that edge. Before the decode cycle was added, a
``wb_ready`` with that credit let partial writes keep one queue full and win priority 2 forever,
which starved the reads. With the decode cycle that credit can no longer starve them. Every run of
priority 1 and 2 in a bank ends in a commit, and a write accepted at that commit edge is still in
its decode cycle at the next edge, so the full flag is low there and the oldest read gets the bank.
The focus model without a depth bound explores every reachable state of the variant (132,532) and
finds no stall. The run stays in ``make model`` as a listed miss, since it no longer fails as a
negative check should, and the RTL keeps the stricter ``wb_ready``. In release 1.0 a lone write
has no age limit: it commits when its bank has a cycle that no read wants, or when a read of its row
or a second write to its bank arrives. Nothing at the ports can see the wait, but it means that a
write accepted long before a core reset may still be dropped by it. Release 1.1 adds the age limit.

Since release 1.1 the pipeline model keeps an age count for each bank's head (``AGE_LIMIT``, with 0
giving the release 1.0 arbiter), and ``make model`` runs the checks above with it.
The focus runs use the specified limit of 16. The runs limited to seven offers use a limit of 2,
because with one row per bank a head there waits only for the reads that hold it, never more than
four edges, so a limit of 16 would never be reached and an aged head would never meet its hold. At
a limit of 2 a variant in which an aged head ignores its hold is caught at once.

The lone-write run checks the bound exactly. Its write watchdog fails when a write accepted at edge
*w* has not committed by edge *w* + 19. The run passes with the age limit, fails with the release
1.0 arbiter, and fails with the watchdog one edge shorter, because a lone partial write commits at
exactly *w* + 19. A write with an all-zero mask never commits, so the watchdog leaves it out.

.. list-table::
   :header-rows: 1

   * - Model (release 1.1)
     - Result
     - States
     - Time (s)
   * - Pipeline, data and order, age limit 2 (7 offers, depth 20)
     - passes
     - 1.14 M
     - 51
   * - Pipeline, an aged write taking its bank while a read of its row holds it
     - held write committed
     - 621 k
     - 13
   * - Pipeline, progress, age limit 2 (7 offers, depth 24)
     - passes
     - 1.80 M
     - 71
   * - Pipeline, focus traffic, progress, age limit 16 (depth 40)
     - passes
     - 231 k
     - 25
   * - Pipeline, focus traffic, a lone write under a stream of reads of other rows of its bank,
       watchdog at *w* + 19
     - passes
     - 294 k
     - 30
   * - The same with the release 1.0 arbiter
     - the write waits without bound
     - 184 k
     - 15
   * - The same with the age limit, watchdog at *w* + 18
     - write waited (a partial lone write commits at *w* + 19)
     - 280 k
     - 24
   * - Pipeline, focus traffic, ``wb_ready`` credit, age limit 16
     - passes, so the variant is still not caught
     - 252 k
     - 29

The message-level runs and the four decode-fault runs give the same results as in release 1.0.
The cycle model predicts 0.923 sets per cycle on the sustained workload with the age limit and
0.924 without, and its longest write wait falls from 29 to 21 cycles.

The pipeline model leaves out traffic of more than seven requests and writes outside the focus runs,
so a long stream is checked for progress only with the focus registers, and for data only in the
cycle model and the bench traces. The data is one bit in the low half of a row, with the high half
always zero, so a partial write of the low half is checked for order but its merge is not. The
models also leave out resets, BIST, the swizzle and the lane mask, and a model with two entries did
not finish within five minutes, so two entries are covered by the cycle model and the bench traces
only. Liveness is checked by watchdog counters at bounded depth, not by temporal properties.


Crossbar and collectors
-----------------------

Each collector entry has its own bank multiplexers: for entry *e*, operand *k* and each lane half, a
4:1 select of the four banks' read registers (256 bits). Two requests in two entries can therefore
land the same operand index in one cycle, and the grants of the four banks stay independent of each
other. ``rf_crossbar`` (one per half) has ``COLLECTOR_ENTRIES`` x 3 outputs of 256 bits, and its
selects are the source banks stored at acceptance. An operand of an entry loads when its bank was
read for that request in the previous cycle. Equal sources load from the same read.

Entries form a ring, allocated and drained in acceptance order, one set per cycle. An entry is
allocated against the cycle in which its first operand lands, not the grant cycle. An operand of
request *n* may be granted at edge *g* only if its entry will be free at *g* + 2, when the operand
lands, and an entry drained at edge *d* may be refilled at *d*. With one entry, request *n* lands at
*a* + 3 and drains at *a* + 4, where request *n* + 1 lands, so one entry alone still gives one set
per cycle on a conflict-free stream. More entries let the younger requests read ahead while an older
one waits for a busy bank.

The collector registers hold no reset and are clocked through one clock gate per entry, operand and
half. The drain multiplexer reads the oldest entry for the swizzle stage.


Write queues
------------

Each bank has its own queue of two entries holding 512 data bits, the 32-bit half mask and the 8-bit
row. A write takes its slot in its bank's queue at the accept edge, with no register in front of
the row, so every accepted write is visible to the hazard decode of the next edge. The pins choose
the slot, from ``wb_reg[1:0]`` and the registered tail of each queue, and the slot captures the row
from ``wb_warp`` and ``wb_reg``. ``wb_ready`` is a register, high when every queue will have a free
slot after the next edge. It does not look at the bank of the offered write, which arrives too late
in the cycle to steer it.

The data and mask go through one staging register of 544 bits before they reach the slot. Its clock
gate is enabled by ``wb_ready``, which is a register, so it loads at every edge where ``wb_ready``
is high, whether a write is offered or not. At the next edge the slot chosen at acceptance copies it,
through a clock gate enabled by the registered slot choice. No ``wb_*`` pin therefore reaches a clock
gate enable. This matters because a gate captures its enable at its own clock pin, which the tree
reaches about 100 ps before the registers that the port budgets count from. The copy is in time,
because the mask is first needed by the hold decode in the next cycle and the data by the macro one
cycle later. The cost is power. The staging register is clocked in every cycle in which ``wb_ready``
is high, including idle ones, which adds 544 flops to the roughly 1,070 that run on the ungated
clock, and a write now clocks its data and mask twice. Qualifying the gate with ``wb_valid`` would
put the pin back on an enable.

The write's own hold is decoded in the cycle after the accept edge. The request queue then holds
every request accepted at the same or an earlier edge and none accepted later, so its unissued
sources that name the write's row are exactly the reads the write must wait for. The hold is loaded
at the next edge, and until then the write is not a grant candidate. A write accepted at edge *w*
therefore commits at *w* + 2 at the earliest, or at *w* + 3 when it is partial. The decode takes the
sources as they were unissued at the start of its cycle, to stay off the late grant, so a read
granted in that cycle holds the write for one more cycle. A write with an all-zero mask is dropped
when its hold would be loaded, so it holds a slot for one cycle and never competes for its bank.
Since ``wb_ready`` counts it like any other write, it can lower ``wb_ready`` for that cycle.

The full flag that gives the head priority 2 counts only the writes kept after the edge, not the
one being accepted. It rises at the edge that ends the second write's decode cycle, when that write
is known to be real, so an all-zero write never promotes an older write ahead of the reads. The flag
and every other head register are loaded from registers only.

For example, a request R reading warp 3 register 8 and a write W to that register are accepted
together at edge 20. In cycle 20 the decode finds R's source unissued, and W is loaded as held at
edge 21. With bank 0 free, R is granted in cycle 20, W's hold is dropped at edge 22, and W takes the
bank in cycle 22 and commits at edge 23. A write that no read waits for takes its bank in cycle 21
and commits at edge 22.

A write needs only its own bank. It takes the bank from reads only when its queue is full, so a
stream of partial writes to one bank never blocks the other three. The data entries sit in the bank
channels next to the macros' ``wd_in`` pins, and the queue control (occupancy, ready, holds) sits in
the center channel.


Swizzle and output
------------------

``rf_swizzle`` (one per half) applies, for each operand and 16-bit half, the select, absolute value
and negate of the swizzle field, in that order. Each half's modifiers act on that half's bit 15, so
an FP32 operand must carry its sign modifiers in the high-half field only. The field layout and
examples are in the interface description. The output register of each lane has its own clock gate,
enabled by the load and the lane's mask bit, so a masked lane keeps its previous value and draws no
clock power. ``opnd_valid``, ``opnd_tag`` and ``opnd_lane_mask`` are reset to 0, the operand data is
not.


BIST
----

``rf_mbist`` runs March C- on all eight macros at once at ``core_clk``: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), down(r0), over 256 addresses with 256-bit words of all zeros or all ones.
That is 10 x 256 = 2,560 macro operations, one per cycle, or 2.41 us, plus a few cycles of pipeline.

While ``bist_active`` is high, each ``rf_bank`` drives its macros from the BIST address, enables and
background bit in place of the arbiter, and its read register loads every cycle. For a read whose
macro edge is *t*, the read register captures at *t* + 1, ``bist_check`` and ``bist_expect`` are high
in cycle *t* + 1, and the bank's sticky fail flops (one per macro) update at *t* + 2. The eight fail
bits are cleared at the start of each run. After a clean run every row is zero.

A run starts from ``BIST_CTRL.START`` or from a rising edge of ``test_bist_start`` with ``test_mode``
at 1, both synchronized in ``rf_mbist``. On a start the controller raises the BIST hold, which takes
both readies low. It waits until the request queue, the collectors, the output stage and the write
queues are empty, so every transfer accepted before the hold completes normally, then runs the
March and releases the hold.

The APB start is a level request with a four-phase handshake:

* APB side: a ``START`` write when idle sets the request and ``BUSY`` and clears ``DONE``, ``FAIL``,
  ``ABORTED`` and ``FAIL_MACRO``. Idle means ``BUSY`` at 0 and the synchronized
  ``core_bist_active`` at 0. Any other ``START`` write is refused with ``apb_pslverr``.
* Core side: the request is synchronized, and a run starts only on its rising edge, seen out of
  reset with the controller idle. During a core reset the edge register loads the synchronized
  level, so neither reset alone can make an edge.
* At the end of an APB run the core raises ``ack`` with ``fail[7:0]`` and ``aborted`` = 0 held
  stable, and keeps it high until the synchronized request falls.
* A request that is high while the controller is idle, and did not start a run, is answered with
  ``ack`` and ``aborted`` = 1 in the same way. This covers a run cut by a core reset, a start
  written during one, and a start that arrived while a port-started run was under way.
* ``fail`` and ``aborted`` load only at the edge at which ``ack`` rises, never during a core reset,
  and ``ack`` then holds them until the synchronized request falls. A core reset clears the rest of
  the controller, but it lets ``ack`` fall only once the request has fallen, since a high request
  with ``ack`` high means that the APB side may still be loading the result. ``core_bist_active``
  follows ``ack`` during the reset. So a core reset after the end of an APB run leaves its result
  to be reported as ``DONE``, and the result bits never change while the APB side can still see
  the ``ack`` that qualifies them.
* APB side: when the synchronized ``ack`` rises while ``BUSY`` and the request are high, the result is
  captured and the request dropped. When the synchronized ``ack`` falls, ``BUSY`` clears and either
  ``DONE`` with ``FAIL`` and ``FAIL_MACRO``, or ``ABORTED``, is set.
* An APB reset returns the APB side to idle. The core finishes its run, and an ``ack`` with no request
  behind it is ignored. ``core_bist_active`` stays high through the core's ``ack`` phase, so a new
  ``START`` cannot be taken until that stale ``ack`` has gone.

``fail`` and ``aborted`` cross to ``apb_clk`` while ``ack`` holds them stable, so the request, ``ack``,
``core_bist_active``, ``test_bist_start`` and the two reset pins are the only signals that need
synchronizers. Each has a two-flop ``rf_sync`` or ``rf_reset_sync``.


APB registers
-------------

``rf_apb_regs`` decodes the four registers of the interface description on ``apb_clk`` with zero
wait states. ``apb_pready`` is the inverted synchronized APB reset, and ``apb_pslverr`` and
``apb_prdata`` are decoded from the address in the access phase. ``PARAM`` reads
``COLLECTOR_ENTRIES``, 4 banks and 16 lanes, so software and the testbench can tell the build
apart.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - ``apb_clk``
     - Use
   * - ``func``
     - 0
     - 0
     - 943 ps
     - 5 ns
     - normal operation
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
     - scan shift, full scan
   * - ``bist``
     - 1
     - 0
     - 943 ps
     - 5 ns
     - memory BIST from the test port, and normal operation

The two clocks are asynchronous. Every crossing is one of the synchronized signals listed under
`BIST`_.

Resets are synchronous everywhere. Each reset pin passes through two plain flops in its own domain
(``u_core_rst_sync``, ``u_apb_rst_sync``), for assertion and release, in every mode, with no bypass.
The synchronized reset is active high and timed like any other signal. Every flop can therefore be a
scan flop, which suits ASAP7, whose scan flops have no asynchronous reset. The ready outputs,
``apb_pready``, ``opnd_valid`` and the macro enables are gated by the synchronized reset of their
domain, so no transfer is taken while the logic behind it is in reset. A core reset clears the
request queue, the collectors, the write queues and the BIST state and leaves the SRAM contents as
they are. An APB reset clears the APB registers only.

Every large register group (write-queue entries, collector entries, read registers, output
registers per lane) is clocked through ``rf_clock_gate``, an ICG whose test enable is ``scan_en``.
The SRAM read registers, write-queue data, collectors and operand outputs hold no reset.

Scan uses 16 chains of ``core_clk`` flops, balanced by placement, on ``scan_in[15:0]`` and
``scan_out[15:0]``, and one chain of ``apb_clk`` flops on bit 16. With 12,665 flops (run place-4)
the core chains hold 788 or 789 flops, 7.9 us per load at 100 MHz, and the APB chain 45. Chains are stitched after global placement
and never end on a synchronizer's first stage. The flow's constraints leave ``scan_en`` free so that
hold repair sees the shift paths through the clock gates, and each sign-off mode sets its own case
analysis.

Release 1.1 added 20 scan flops (the age counts and aged flags) as an ECO, into the two chains
nearest to them, which became 798 and 799 flops long. Release 1.2 stitches all 12,685 flops after
placement again, so the core chains are balanced as in release 1.0.


Cells and area
--------------

The estimate below is for two collector entries. Every flop becomes a scan flop (``SDFHx1``,
0.36 um2), and the other logic averages about 0.085 um2 a cell. Each further entry adds about 4,600
cells (768 flops and 768 4:1 multiplexers per half).

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Line
     - Cells
     - Area (um2)
   * - Flip-flops, as scan flops
     - 11,690
     - 4,265
   * - Clock gates
     - 52
     - 14
   * - Other logic
     - 30,460
     - 2,588
   * - **Synthesized**
     - **42,200**
     - **6,867**
   * - Repair buffers and tie cells
     - 1,800
     - 160
   * - Clock tree buffers
     - 700
     - 84
   * - Hold buffers on other paths, mainly shift
     - 500
     - 37
   * - Hold buffers on the 2,128 macro inputs, three each (two to five)
     - 6,384 (4,256 to 10,640)
     - 466 (311 to 777)
   * - **As placed**
     - **51,600 (49,500 to 55,800)**
     - **7,614 (7,459 to 7,925)**

The macro inputs need hold buffers because the macro asks for 50 ps of hold, and the flops in the
channels launch about 25 ps after the clock at the fast corner. With the 8 ps hold uncertainty and
the skew between the macro clock pin and the channel flops, each of the 2,128 inputs (per macro 256
data, 8 address, chip enable, write enable) needs two to five ``BUFx2`` delays. The tap and end cells
(about 10,800, 315 um2) are physical cells and not counted.

The first synthesis (run synth-1) gave 61,452 cells with two entries, 7,478 um2 of standard cells,
and the first placement (run place-1) 60,483 cells before the clock tree and hold repair. That is
well above the estimate in the table, mostly because the per-entry bank multiplexers of the crossbar
map to about 7,300 cells per lane half, not 3,300. With the clock tree and the hold buffers we expect
65,000 to 72,000 cells as placed with two entries, and 73,000 to 80,000 with three (each entry adds
about 3,800 crossbar and 400 collector cells per half). Two entries land nearer 50,000, so
``COLLECTOR_ENTRIES`` is 2. One entry is accepted by the customer but misses the sustained target
(about 0.76 sets per cycle in the cycle model), so it is not used. The area grows with the cell
count, and the outline is sized from the synthesized area at 46%, so utilization holds.

Spare cells
^^^^^^^^^^^

From release 1.2 the block carries spare cells, so that a functional fix after tape-out needs only
new metal. After both clock trees are built, a group of spares is placed on a grid of at most 30 um
pitch over the standard-cell rows. Each group holds two ``NAND2xp33``, two ``NOR2xp33``, two
``INVx1``, one ``BUFx2``, one ``AOI22xp33``, one ``OAI22xp33`` and one ``DFFHQNx1``, all RVT, with
every input tied to the group's ``TIELOx1`` and every output open. The cells are named
``spare_<column>_<row>_<cell>`` and set dont_touch, so no repair step sizes or removes them, and
they are in no scan chain and on no clock tree. They come after the trees because a dont_touch flop
stops the tree builder. The cell, area and Vt figures of our own checks count them apart from the
logic, and the scan checks expect their flops outside the chains. The list of groups with their
places is a hand-off view (doc/integration.rst, Spare cells).


Floorplan
---------

Outline
^^^^^^^

The outline is a rectangle of aspect 1.3, long side north to south, at 46% utilization of standard
cells and macros. We size it from 7,600 um2 of placed cells and the eight macros of 33.25 x 84 um
(2,793 um2 each, 22,344 um2 in all):

* core area = (7,600 + 22,344) / 0.46 = 65,096 um2;
* width = sqrt(65,096 / 1.3) = 223.8 um, rounded to 4,148 sites of 0.054 um = 224.0 um;
* height = 1.3 x 223.8 = 290.9 um, rounded to 1,078 rows of 0.27 um = 291.1 um;
* check: 29,944 / (224.0 x 291.1) = 45.9%.

At the upper end of the cell estimate the utilization is 46.4%. The outline is derived again from the
area of the first synthesis before it is frozen. The die adds a 2 um margin on each side for the
pins, so it is 228.0 x 295.1 um with the core centered.

Rows and orientations
^^^^^^^^^^^^^^^^^^^^^

The macros sit in two rows of four. The ``lo`` row is in the south for lanes 0 to 7 and the ``hi``
row in the north for lanes 8 to 15, so each half's data flows west to east without turning.

Each macro has all its pins on one long edge: ``rd_out`` from 0 to 36.8 um, ``wd_in`` from 39.7 to
76.5 um, and the address, enables and clock from 79.4 to 83.7 um, counted from its origin. We place
the south row in R0 and MY and the north row in MX and R180. These are flips, not rotations, so the
macros' M4 supply stripes stay horizontal under the M5 straps. Every control and clock pin then
faces the center channel and the read data leaves each channel at its outer end.

.. list-table::
   :header-rows: 1

   * - Bank
     - South row (``lo``)
     - North row (``hi``)
     - Pins face
   * - 0
     - MY
     - R180
     - east, channel A
   * - 1
     - R0
     - MX
     - west, channel A
   * - 2
     - MY
     - R180
     - east, channel B
   * - 3
     - R0
     - MX
     - west, channel B

From west to east, every row is: bank 0, channel A (22 um), bank 1, a 4 um gap with no rows (the
backs of banks 1 and 2), bank 2, channel B (22 um), bank 3, and the east band. The east band takes
the rest of the width, and the floorplan script checks the row sum:

  4 x 33.25 + 2 x 22 + 4 + 43.0 = 224.0 um.

From south to north the core is the south band, the south row (84 um), the center channel, the north
row (84 um) and the north band. The three bands share 291.1 - 168 = 123.1 um, 41.0 um each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region (x, y in um)
     - Contents
   * - South band (0 to 181, 0 to 41)
     - crossbar and collectors for lanes 0 to 7 (east half), APB registers, test logic, clock and reset
       entry
   * - South row (0 to 181, 41 to 125)
     - ``lo`` macros, channels A and B with read registers, merge, BIST compare and write-queue data
       for the low half
   * - Center channel (0 to 181, 125 to 166)
     - request queue and arbiter (west), write-queue control, BIST controller, every macro control and
       clock pin on its two edges
   * - North row (0 to 181, 166 to 250)
     - ``hi`` macros, channels A and B as in the south row for the high half
   * - North band (0 to 181, 250 to 291)
     - ``wb_*`` pins, crossbar and collectors for lanes 8 to 15 (east half)
   * - East band (181 to 224, full height)
     - swizzle and output registers, operand pins of lanes 0 to 7 in the south half and 8 to 15 in the
       north half

The scripts find the macros by master and instance name and place them from these rules.

Channels
^^^^^^^^

A 22 um channel serves two macros of one row. Its cells are the two read registers (512 flops), the
write-queue data for its two banks and half (1,088 flops), the head select and the merge and BIST
multiplexers in front of ``wd_in`` (1,024 cells), the BIST compare, and the hold buffers on
``wd_in``. That is about 920 um2 with three hold buffers per input and 990 um2 with five, in
22 x 84 = 1,848 um2, so the channel runs at 50 to 54%, a little above the core because its wiring is
short. Vertically the channel carries 512 read bits outward and 256 write bits inward, 768 nets
against about 1,280 tracks on M3, M5 and M7 after the straps, part of M3 going to the
cells' own wiring. The first global route's congestion
map decides whether the channels stay at 22 um.

Data flow
^^^^^^^^^

Read data leaves the channels into the outer band and runs east to that half's crossbar, so no
crossbar bus crosses a macro. Both halves of ``wb_data`` run south from the north pins over the north
row on M5 and M7, which are free over the macros, and each half enters its channels from the center
channel. In every channel the read data therefore runs outward and the write data inward from
opposite ends. Requests enter on the west edge at the height of the center channel. The collectors'
outputs turn into the east band at its two ends.

Pin edges
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - ``req_*``
     - 72
     - center channel height, M4 and M6
   * - North
     - ``wb_*``
     - 556
     - x 0 to 181, M5 and M7
   * - East
     - ``opnd_*``
     - 1,561
     - lanes 0 to 7 in the south half, 8 to 15 in the north half, alternating M4 and M6, about
       0.37 um apart on each layer
   * - South
     - APB, clocks, resets, test
     - 124
     - ``core_clk`` at the middle, the rest beside the APB and test logic, M5 and M7

Routing over the macros
^^^^^^^^^^^^^^^^^^^^^^^

The macros block M1 to M4, and M8 carries only supply, so M6 is the one free east-west layer over a
macro. An 84 um row holds 84 / 0.064 = 1,312 M6 tracks. Each M6 strap (0.288 um) takes six tracks,
so with the stock strap pair every 4.32 um about 1,080 tracks would be left, and about 810 after the
router's 0.25 derate. We keep M6 to one pair every 8.64 um over the macros, which leaves about
1,190 tracks and 890 after the derate. The plan sends no bus east-west over a macro, so the demand
is a few control and scan nets. The M6 use over the macros is to be recorded from the first global
route. North to south, M5 and M7 are free over the macros (about 570 and 450 tracks per macro after
the straps) and carry the write data.


Clock plan
----------

``core_clk`` enters at the middle of the south edge. A BUFx24 beside the pin drives the trunk north
to the core's center with one repeater, which sits at the south band's edge because the halfway
point lies on a macro. From there an H-tree of four-way branches splits the core into 4, 16 and 64
rectangles, so every branch of one level is drawn with the same length (131, 65 and 33 um). Eight
of the twenty level-two and level-three buffers fall on a macro and are moved 5 to 19 um into the
nearest channel, so their branches differ by up to 25 um.
The trunk and the first three levels run with a non-default rule of double spacing at the default
width. A double width was tried first and left rectangle-only violations on M2, M4 and M5 where its
wires met vias and pins of default width (runs route-1 and route-2).
Every clock net that drives no register or SRAM is routed on M5 to M7: the trunk, the H-tree's
levels, the clock ports' nets and the ``apb_clk`` root, 39 nets. The global router applies the
clock layer range to these nets only, so the leaf nets keep M2 to M7. In run route-4 the 27 nets of
the trunk and the first three levels have 97.5% of their wire on M5 and M6, and the rest is the
short climb from the buffers' pins.

The leaves of the tree are leaf drivers, each near the registers it drives: copies of the RTL clock
gates, leaf buffers for the ungated registers and one buffer beside each SRAM's clock pin. The flow
copies every RTL gate until each copy drives at most 16 registers within 30 um, and sizes it to that
load (ICGx1, x2 or x4), because one gate of the RTL drives up to 544 registers, and a tree under it
would put every gated register three buffer levels behind the others. The copies share the gate's
enable and test enable, so the logic is unchanged. In each of the 64 rectangles a buffer drives
every dozen leaf drivers. A register is then always the same number of stages from the pin. In
releases 1.0 and 1.1 the SRAMs were too, and their clocks arrived with their read registers;
release 1.2 takes them one stage earlier (`Hold and power recovery (release 1.2)`_).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Segment at SS, placement estimate with clock wires on M5 (run cts-3)
     - Late arrival (ps)
   * - Pin, trunk buffer, repeater and center buffer (150 um)
     - 100
   * - Level-one repeater and level-two buffer
     - 65
   * - Level-three buffer
     - 40 to 60
   * - Last-level buffer and leaf driver
     - 35 to 75
   * - **Latest sink, mean of early and late, against a limit of 350**
     - **305**

Skew is held to 80 ps over every sink, the macros included. ``apb_clk`` has a small tree in the south
band, built by the tree builder, with 45 sinks. In ``shift`` both clocks come from their own pins at 10 ns.

Hold and power recovery (release 1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In releases 1.0 and 1.1 the SRAM clock pins arrive with their read registers, and so later than
most of the write-queue, arbiter and BIST registers that launch into them. Every SRAM input must
be held 50 ps after the SRAM's clock edge, plus 8 ps of uncertainty, and the SRAM's one typical
view gives the same 50 ps at every corner, while the tree is about 28% faster at FF than at SS.
Hold therefore binds at FF. Release 1.1's final database holds 5,248 hold cells (run hold-1): 988
on SRAM inputs, most of them on the write data of the SRAMs whose pins arrive latest, 2,716 on
scan inputs and 1,534 behind input ports. The scan and port paths are short, so there a margin of
a few picoseconds costs a cell, and a ``BUFx2`` gives only 13 ps at FF.

Release 1.2 feeds each SRAM's clock from a tap of the tree that puts its pin ahead of the
registers that launch into it, as far as the 80 ps skew window over every sink allows, and brings
the latest branch (the collector registers) earlier to widen that window. The offset is set and
measured at FF, where hold binds. Each of the four level-two rectangles that hold SRAMs gets an
SRAM driver (a BUFx16f) at the center of its level-three node, beside the two halves, fed by the
same branch. It drives only the SRAM buffers, so the SRAM pins skip the last-level buffer and
arrive one stage ahead of the registers. A tap one level higher would bring them another 55 ps
earlier at SS, which is outside the window. The halves that drive more than eight last-level
buffers (over the collectors) become BUFx16f, which takes the latest sink about 15 ps earlier.

The hold repair uses the kit's longest delay cell, ``HB4xp67`` (34 ps at FF against 13 ps for a
``BUFx2``, at 1.4 times its area), so an input short of 30 ps takes one cell and not three, and it
repairs to 5 ps at the tree stage and after global route instead of 10. The timing ECO repairs to
6 ps of hold and 16 ps of setup, one above the release's goals. The clock-gate copies and register leaf buffers
are LVT from release 1.2 on (the trunk, the H-tree and the SRAM buffers stay SLVT): they switch
every cycle, and an SLVT cell takes about 45% more energy per edge, so this takes about 1.1 mW off
the power virus for 8 ps more insertion (run cts-4). The port registers stay at their old arrival, within the port
skew limit, so the port budgets are unchanged. Paths into the SRAMs lose the offset at setup at SS
and paths out of them gain it. The merge of a partial write starts and ends at the same SRAM clock
pin, so it is unaffected.

After detailed routing and ahead of the timing ECO, release 1.2 recovers power where the routed
database has setup slack (``flow/recover.tcl``, stage ``6_recover``). Cells go one threshold
flavour up (SLVT to LVT, LVT to RVT) by a swap of master within one footprint, which changes no
wire. At SS an RVT cell takes 15 to 30% less internal energy per edge than its LVT twin
(``SDFHx1`` 0.220 against 0.259 on the clock pin in the SS Liberty's tables), and most of the
registers have several hundred picoseconds of setup slack. The swaps go in batches by slack, each
timed afresh, and a batch's cells on any path that falls under 20 ps of setup, under the input's
hold less 2 ps, or near a slew limit are swapped back. The clock network, the cells on port nets
and the spares are left alone. The ECO rounds then restore the margins of 16 ps of setup and 6 ps
of hold.

The ECO's route also routes the nets that lie near a changed cell, clock nets among them, and can
lengthen a branch of the tree. After the ECO, stage ``6_skew`` (``flow/skew.tcl``) therefore
brings ``core_clk``'s skew back to 76 ps, 4 ps inside the 80 ps limit: the clock gates or buffers
that drive the latest sinks go one threshold flavour down (RVT to LVT, LVT to SLVT) in the same
footprint, so that no wire changes. The stage fails over 80 ps, and its result is checked at both
corners for skew and for the ECO's timing margins.

Release 1.2 also carries spare cells for metal-only fixes, placed after both trees
(`Spare cells`_ under Cells and area).


Power plan
----------

Grid
^^^^

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - rails along every row
     - 0.54 um
   * - M5 (vertical)
     - 0.12 um, whole core including the macros (to their M4 pins)
     - 2.7 um (two sets 5.4 um apart)
   * - M6 (horizontal)
     - 0.288 um
     - 5.4 um over cells, 8.64 um over macros
   * - M7 (vertical)
     - 0.544 um
     - 10 um
   * - M8 (horizontal), M9 (vertical)
     - 1.8 um, below the 2.0 um maximum width
     - 6 um

M8 and M9 carry no signals. With 1.8 um of every 6 um per net, each is 30% VDD and 30% VSS, below the
80% density limit. Every bump site's 16 um square therefore holds at least two M9 straps of each
net, wherever the site falls.

Bumps
^^^^^

The bumps sit on a 50 um grid with a site at the center of the die, and every site of that grid
that falls on the die carries a bump. VDD takes the sites whose column and row numbers add to an even
number and VSS the others. On the die of 230.5 x 299.7 um that is five columns and five rows, 25
sites, of which 13 are VDD (the center and the four corners among them) and 12 are VSS. The outer
sites stand 15 um from the west and east edges and 50 um from the north and south edges.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y / x (um)
     - 15.2
     - 65.2
     - 115.2
     - 165.2
     - 215.2
   * - 249.85
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 199.85
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 149.85
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 99.85
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 49.85
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

In the sign-off IR check each bump feeds its rail on every M9 strap of that rail whose center line
crosses the bump's 16 um square, at four points 4 um apart inside the square. The straps repeat
every 6 um and the sites every 50 um, so a square holds two or three straps of its rail depending on
the column. That gives 136 feed points on VDD and 124 on VSS, written to the sign-off configuration
by ``scripts/bump_sources.py``.

Power and current at SS
^^^^^^^^^^^^^^^^^^^^^^^

All figures are estimates at SS, 0.63 V and 100 C on the power-virus workload. The macro figure is
the one of the specification, because the macro models carry no power. Sign-off adds the 12 mW to
the 3.5 mW that each macro's model gives for its clock pin, and its workload put the logic at
49 mW, so run route-4 drew 173.2 mW, or 275 mA on each rail, 9.5 to 30.9 mA per bump.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
   * - Eight macros at 12 mW
     - 96
     - 152
   * - Logic, clock tree and leakage (leakage about seven times typical)
     - 45 to 50
     - 71 to 79
   * - **Total at the virus power**
     - **141 to 146**
     - **about 230**
   * - At 1.25 times
     - 176 to 183
     - about 287, or 22 mA per VDD bump and 24 mA per VSS bump

Static drop at SS
^^^^^^^^^^^^^^^^^

The limit of the specification is 3% per rail at 1.25 times the virus power. Static drop is linear in
current, so sign-off holds it as 2.4% at the simulated power, which is 15.1 mV at 0.63 V.

We estimate the drop in two parts. The spreading part treats M8 and M9 as a resistive sheet fed at
12 bump squares of one rail, as in the four by six array first planned, with the macro currents on
their footprints and the logic current spread over the rest. The kit gives no resistance for M8 and
M9, so we take the M7 value, about 0.4 ohm per square, and 30% coverage per net gives 1.33 ohm per
square. The local part is the path from M8 down to a macro's M4 pins, worked from the kit's M5 to M7
resistances with the pitches above.

.. list-table::
   :header-rows: 1

   * - Part, at the virus power
     - Estimate (mV)
   * - Spreading, interior
     - 6.4
   * - Spreading, worst (west edge, over bank 0 ``lo``)
     - 9.4
   * - Local, M7 and M6 to the macro's pins, with vias
     - 3.0
   * - **Worst total, against 15.1**
     - **12.4 (2.0%)**

At 1.25 times this is 2.5% against 3%. We expected the peak at the die edges and at the macro
edges, where the bump array leaves the widest gaps, and not in the channels.

The first sign-off analysis on the routed block (run route-4, with M5 pairs every 5.4 um) put the
peak in the channels instead: 11.7 mV on VDD and 11.1 mV on VSS, both at the H-tree buffer
``clktree_h_3_0`` in the channel between banks 2 and 3, and 9.6 to 10.8 mV at the macros' pins.
The plan's two parts missed the path below M5. The M1 and M2 rails are 18 nm wide, about
28 ohm a micron together, and each reaches M5 through one stack of single vias (46 ohm) at every
pair, so a cell between two pairs 5.4 um apart sees 60 to 70 ohm before M5. For an ordinary cell
of a few microamps that is nothing, but the H-tree buffers draw 27 to 75 uA each and sit in the
channels, where the rows also end about 2 um short of the pair beside each macro, leaving cells
in the last 5 um of a row a single pair. The run record of the analysis (run ir-3) lists the ten
worst spots of each rail with their causes.

The grid now has M5 pairs every 2.7 um, as two sets of the same straps, which halves both the rail
length and the current per stack, and puts a pair inside the last 3 um of every row. The H-tree
buffer of the level before the last is split into two halves 10.8 um apart. The core's M6 comes
to within 0.5 um of the macros, so that the pair beside each macro has vias up. Our own estimate,
calibrated to the sign-off analysis within 0.35 mV at each of its spots, reads the worst drop
after these changes at the macros' pins (8.3 mV on VDD and 8.9 mV on VSS on the clock-tree
database), with the channel spots at 4.9 to 7.9 mV. The sign-off figures of the rebuilt block
are in its run record.


Timing budgets
--------------

Setup budgets at SS with 5% OCV. A ``core_clk`` cycle leaves 943 - 28 = 915 ps after the setup
uncertainty. Input paths start at the port delay and output paths end at it.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Path
     - Estimate (ps)
     - Available (ps)
     - Margin (ps)
   * - Request queue register, grant, row multiplexer, buffers to the farthest macro control pin
       (about 170 um), macro setup
     - 600
     - 915
     - 315
   * - BIST controller to the macro inputs through the bank multiplexers
     - 450
     - 915
     - 465
   * - Macro clock to read register (218 ps access)
     - 270
     - 915
     - 645
   * - Write-queue entry, head select, merge multiplexer, hold buffers, ``wd_in`` setup
     - 415
     - 915
     - 500
   * - Second cycle of a read-merge-write: ``rd_out``, merge multiplexer, hold buffers, ``wd_in`` setup
     - 500
     - 915
     - 415
   * - Read register, outer band, crossbar, collector (about 200 um)
     - 500
     - 915
     - 415
   * - Collector, drain multiplexer, swizzle, lane gate, output register (about 100 um)
     - 400
     - 915
     - 515
   * - ``req_*`` pin to the request queue with decode
     - 425 + 150
     - 915
     - 340
   * - ``wb_*`` pin to the write-queue row, slot select, ready and staging flops (up to 200 um)
     - 472 + 330
     - 915
     - 113
   * - ``req_ready`` register to pin
     - 80 + 425
     - 915
     - 410
   * - ``wb_ready`` register in the center channel to the north pin
     - 150 + 472
     - 915
     - 293
   * - Output register to ``opnd_*`` pin
     - 120 + 377
     - 915
     - 418
   * - Synchronized core reset to every reset flop
     - 600
     - 915
     - 315
   * - APB pin to register, and register to pin (``apb_clk``)
     - 2,500 + 1,000
     - 4,972
     - 1,472

The grant path is the one that cannot be pipelined without losing back-to-back issue, and it is the
tightest internal path. The writeback input is the tightest port path, because it has no register in
front of the queue rows and crosses about 150 um from the north edge to the queue control. Every
``wb_*`` endpoint is a plain flop input (the rows, the slot valid and tail bits, ``wb_ready`` and
the staging register), so the budget counts from the mean clock arrival like every other port.
None of them is a clock gate enable, and the write's hold decode waits for the next cycle.

Hold is closed at FF with 8 ps of uncertainty. The macro inputs are the only paths that need more
than a buffer or two (see `Cells and area`_).


Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Bound
   * - ``sustained_sets_per_cycle``
     - ``+test=sustained``
     - at least 0.9
   * - ``conflict_free_sets_per_cycle``
     - ``+test=latency``, first to last set
     - at least 1.0
   * - ``conflict_free_latency_cycles``
     - ``+test=latency``, the largest
     - at most 7
   * - ``virus_idle_bank_cycles``
     - ``+test=virus``, between ``virus_start_ns`` and ``virus_end_ns``
     - 0

The sustained workload offers a request every cycle, a quarter of them with two sources in one bank
and the rest in three banks, and a write every fourth cycle on average, a quarter of them partial,
with registers random over all warps. Sets per cycle are counted from the first acceptance to the
last set, over at least 2,000 sets. The reference cycle model (``model/vesoul_rf_model.py predict``, four seeds of 5,000 sets) and
the testbench on the RTL (``signoff run --only bench`` at commit 5c33e40) give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycle model, 1 / 2 / 3 entries
     - Testbench, 2 entries
   * - Sustained sets per cycle
     - 0.763 / 0.924 / 0.969
     - 0.9295
   * - Conflict-free sets per cycle
     - 1.0 / 1.0 / 1.0
     - 1.0
   * - Conflict-free latency (cycles)
     - 4 / 4 / 4
     - 4

The model and the bench draw their workloads from different random streams, which accounts for the
0.005 between them. Both figures include the write's decode cycle, which costs the model 0.003 at
two entries against a decode at acceptance. The model also shows why a request leaves the queue at
its last grant and not when its set is delivered: with the slot held to delivery, only four requests
are in flight, and two entries give 0.83. The worst latency in the sustained workload is 11 to 13 cycles, where no
limit applies.

Agreement of values is checked on traces: ``tests/model_check.py`` runs the bench's
``+test=random`` with ``+trace``, replays every accepted request and write through the function
model and compares every operand set lane by lane (``make model-trace``). It passes on seeds 1 to 8,
and fails as it should when one traced output bit is flipped (``--corrupt-output``).

The power virus keeps all four banks busy every cycle, enables every lane, inverts the operand data
every cycle and makes half the writes partial, for under 20,000 cycles. Its activity between
``virus_start_ns`` and ``virus_end_ns`` drives the IR analysis.
