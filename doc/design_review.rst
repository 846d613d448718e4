Vesoul-RF design review
=======================

Each row is a fault found by working a concrete case through the plan, with its fix as it now stands
in the specification. Rows 1 to 18 come from the review of the first plan. Rows S1 to S3 come from
the review of the plan after those fixes, which changed the crossbar, the BIST handshake and the
swizzle rule. Rows D1 to D5 come from the review of a later change to the architecture: the first
placement (run place-1) missed setup on the ``wb_*`` inputs, so a write's holds are now decoded in
the cycle after its acceptance from registered state instead of from the pins. Rows C1 to C6 come
from the review of the clock tree built by our own scripts in place of the tree builder's (run
cts-3), and row C7 from the first routed sign-off run (run route-2). Rows C8 to C10 come from the
routed runs and their records (run route-4). Rows P1 to P3 come from reading the sign-off IR
output and the flow after run route-4 (run ir-3). Rows V1 to V3 come from reading the Makefile, the
views script and the constraints against the hand-off that the specification names. Coverage that
has not yet run is marked planned. Rows E1 and E2 come from the closure's first one-piece run
(run route-6), row E3 from the ECO rounds of run route-7, row E4 from those of run route-8, and
rows E5 and E6 from run route-12's own checks.
Rows W1 to W3 come from the review of the write age limit of release 1.1 (ECO 1). Rows H1 to H4
come from the review of the hold and power recovery of release 1.2. Row B1 comes from a simulation
of the BIST handshake with core resets swept over the end of an APB run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``core_rst_n`` falls mid-cycle with both valids high. The registered readies stay high to the
       next edge, so the scheduler counts a transfer that the reset then drops. An asynchronous reset
       also reaches near and far flops at different edges.
     - serious
     - Synchronous resets everywhere, two flops per domain for assertion and release. Readies,
       ``apb_pready`` and macro enables are gated by the synchronized reset, and a transfer
       accepted at or before its rising edge is dropped.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - 2
     - The reset synchronizer bypass on ``test_mode`` is also active in ``bist`` mode, so the raw pin
       reaches every flop at 943 ps and a release at a random phase splits the BIST state over two
       edges.
     - serious
     - No bypass in any mode. The synchronizers are plain scannable flops.
     - ``+test=bist_port`` with release at several phases
   * - 3
     - After an APB run the start toggle is 1. A reset of either domain alone clears one side of it,
       the core sees a change and starts March C-, which overwrites every warp.
     - serious
     - Level request with a four-phase handshake. A run starts only on a rising edge of the
       synchronized request, and during a core reset the edge register loads the level.
     - ``+test=core_reset``, ``+test=apb_reset`` after a completed run
   * - 4
     - A read and a write of one row accepted at the same edge. With the write buffer full the write
       goes first and the read returns the new row, with it empty the old one. Treating the same edge
       as older in both holds deadlocks.
     - serious
     - A write waits for unissued reads of its row from the same or an earlier edge, and a read only
       for writes from earlier edges. The same-edge pair is found in the cycle after acceptance,
       when the write's hold is decoded from the request queue as it stands after the accept edge,
       which holds the read and nothing younger. The pins are not compared.
     - ``+test=order``, queues full and empty
   * - 5
     - A register in front of the write buffer hides a write for one cycle, so a read of its row
       accepted at the next edge finds no hazard and reads the old row.
     - serious
     - No register ahead of the write-queue rows. A write takes its slot and row from the pins at
       acceptance, and only its data and mask pass a staging register, reaching the slot one edge
       later, before the decode and the macro need them. The 472 ps input budget leaves room for it.
     - ``+test=order``, write then read one edge later
   * - 6
     - A status read right after a restart from APB shows the previous run's done and fail, because
       done clears in the core and takes two crossings to come back.
     - serious
     - The ``START`` write clears ``DONE`` and sets ``BUSY`` on the APB side at once. ``DONE`` rises
       only when the handshake reports the new run.
     - ``+test=bist_apb``, back-to-back start and status
   * - 7
     - With the hold buffers on the 2,128 macro inputs left out of the count, the sizing rule picks
       one collector entry, which gives 0.77 sets per cycle against 0.9.
     - serious
     - Hold buffers are their own line in the estimate, and the choice is between 2 and 3 entries. With
       3, a second sign-off configuration runs the sustained workload at 2.
     - runs synth-1 and place-1 (placed count before the clock tree)
   * - 8
     - The 768-bit crossbar output from channel B runs east over bank 3, where only M6 is free. It
       needs 95% of the 810 usable tracks, before any added strap.
     - serious
     - North row flipped so read data leaves every channel at its outer end. Crossbar and collectors
       sit in the outer bands, no bus crosses a macro, and M6 is kept sparse over the macros.
     - run cts-1, M6 use over the macros after global route (at most 45%)
   * - 9
     - The drop limit was held at TT. A grid that just passes there drops 3.5 to 3.7% at SS and
       1.25 times, where leakage is about seven times higher.
     - serious
     - Power and drop are computed at SS, and the limit is held there. The current estimate is redone
       at 0.63 V.
     - runs ir-1 and ir-2 (estimates at SS with a vectorless stand-in for the virus); the
       virus-driven analysis at SS in run route-8's sign-off: 1.36% VDD and 1.47% VSS
   * - 10
     - Four macros, two 22 um channels, the 4 um gap and a 40 um east band add to 221 um in a
       220 um core.
     - serious
     - The east band takes the rest of the width, and the floorplan script checks the row sum.
     - run place-1, row sum printed by the floorplan
   * - 11
     - A partial write heads the single in-order write buffer while reads keep its bank busy. Writes
       to idle banks wait behind it, the buffer fills, and conflict-free sets arrive late (12.8% beyond
       seven cycles at one write per four).
     - serious
     - Four per-bank write queues of two entries. A write takes its bank from reads only when its own
       queue is full. Conflict-free is defined with no write competing for the request's banks.
       Holding ``req_ready`` low on a backlog was not taken, since no backlog forms on a
       conflict-free stream.
     - ``+test=latency`` with writes to the idle bank, ``+test=sustained``
   * - 12
     - In R0 and MY the north row's control and clock pins face north, about 237 um from the arbiter.
     - minor
     - North row in MX and R180, so every control and clock pin faces the center channel and the M4
       stripes stay horizontal.
     - run place-1, floorplan check (orientations and pin faces)
   * - 13
     - A request that names one register twice reads its bank twice, so such a stream runs at half
       rate.
     - minor
     - Equal sources are found at acceptance and read once, and the crossbar steers one bank to
       several operands.
     - ``+test=directed`` with two and three equal sources
   * - 14
     - A write commits at the edge where a read of its row is accepted. A hold recorded against its
       queue slot then waits for the next write into that slot.
     - minor
     - Hazards are decoded against the queues as they will stand after the edge.
     - ``+test=order``, read at the commit edge
   * - 15
     - A read granted after a BIST start returns March data, and a read-merge-write in its second
       cycle loses its write.
     - minor
     - On a start both readies fall and everything in flight drains before the March begins.
     - ``+test=bist_apb``, ``+test=bist_port`` with traffic in flight
   * - 16
     - A sheet model of the checkerboard bumps puts the highest drop at the die corners and edges,
       away from the array, not in the channels.
     - minor
     - Bump array centered on the die, and straps added only after the first IR map is read.
     - runs ir-1 and ir-2 (estimates at SS with a vectorless stand-in for the virus); run route-8's
       sign-off map, whose worst spots lie on SRAM pins
   * - 17
     - With ``scan_en`` held at 1 the flow's timer passes no clock through the ICGs, so shift hold
       between gated branches is never repaired, while sign-off times it.
     - minor
     - The flow's constraints leave ``scan_en`` free, and each sign-off mode sets its case analysis.
     - shift-mode hold in every sign-off run since route-2; run route-8: +5.4 ps at FF
   * - 18
     - The current was estimated at 0.7 V, and the 0.93 sets per cycle fall to about 0.90 at 0.3 writes
       per cycle with one in-order buffer.
     - minor
     - Estimates redone at SS (row 9), the write rate stated beside the sustained target, and the
       per-bank queues of row 11 raise the figure.
     - ``+test=sustained``, runs ir-1 and ir-2
   * - S1
     - With one shared set of operand multiplexers per half, two requests in two collector entries
       cannot both land operand *k* in one cycle, so a free bank is refused and the grants of the
       banks depend on each other.
     - serious
     - Each collector entry has its own three 4:1 bank multiplexers per half, and the grants stay
       independent. The crossbar grows to ``COLLECTOR_ENTRIES`` x 3 outputs.
     - ``+test=directed`` (requests A and B of the case), ``+test=latency``, ``+test=sustained``, ``+test=random``
   * - S2
     - A core reset during an APB run clears the run, so no ``ack`` ever comes and ``BUSY`` stays high.
       A ``START`` written during a core reset hangs the same way, and after an APB reset a late
       ``ack`` of the old run could be taken for a new one.
     - serious
     - The core answers a request still high after its reset with ``ack`` and ``aborted``, shown in
       ``BIST_STATUS.ABORTED``. After an APB reset a ``START`` is refused until the core's controller
       is idle.
     - ``+test=bist_apb``, ``+test=core_reset``, ``+test=apb_reset``
   * - S3
     - Negating 1.0 (``0x3F800000``) as FP32 with the negate bit of both halves set gives
       ``0xBF808000``, and the plan did not say whether the low half's modifiers act on an FP32
       operand.
     - serious
     - Each half's modifiers act on its own sign bit only. For FP32 the scheduler drives the low-half
       field to 0, and the negate on the high half alone gives ``0xBF800000``.
     - ``+test=directed``
   * - D1
     - After the change a write can take its bank one cycle later, but the power virus still offered
       each write at the edge where its bank fell free. The bank sat idle for that cycle, writes backed
       up and requests stalled (1,337 of 3,334 cycles with an idle bank), while the bench's idle count
       still read 0 because it marked a set's banks busy from acceptance to delivery.
     - serious
     - The virus offers each write one edge ahead of the request that frees its bank, and the idle
       count is taken exactly from the accesses that the accepted traffic needs.
     - ``+test=virus``
   * - D2
     - The ``wb_*`` pins still reached the enables of the write slots' clock gates. A gate captures its
       enable at its own clock pin, which the tree reaches about 100 ps before the registers that the
       port budget counts from, so the margin left was near zero.
     - serious
     - ``wb_data`` and ``wb_half_mask`` are staged in one register whose gate enable comes from
       ``wb_ready``, and the slots copy it at the next edge under an enable from registers. The rows
       still load from the pins, so finding 5 holds.
     - no ``wb_*`` path to a gate enable in the netlist; run place-2
   * - D3
     - An all-zero write counted toward a full queue for one cycle, which could promote an older write
       over a read of its bank.
     - minor
     - The full flag comes from the slots kept after the edge. The interface states that an all-zero
       write holds its queue place for one cycle and can lower ``wb_ready`` for that cycle.
     - ``+test=random``, ``+test=order`` (all-zero writes in the mix)
   * - D4
     - The specification, the integration notes and row 4 still described the decode at acceptance.
     - minor
     - Updated with the change.
     - none needed
   * - D5
     - The interface's ``wb_ready`` rule promised a free slot after the next edge, which is false for a
       write committing at that edge and for an all-zero write.
     - minor
     - The exact rule is stated: ``wb_ready`` in cycle *e* is high when every queue holds at most one
       write after edge *e*, counting the write accepted at *e*, with no credit for commits.
     - not checked exactly by the bench (listed as a weakness)
   * - C1
     - A leaf driver whose clock pin lies just outside the core loses its clock without an error,
       because every driver is taken off the clock net first and only pins inside the core's
       rectangle are joined again. A gate copy placed at registers in the top row has its pin
       0.02 um above the core, and its 16 registers would go unclocked.
     - serious (not met on the current placement)
     - Pin positions are clamped to the core when the rectangles are filled, and the stage stops
       when a leaf driver has no clock or the number of sinks behind the tree differs from the
       number before it.
     - run cts-3, tree rebuilt with the same result (1,381 leaf drivers, 12,628 sinks); the stop
       seen with one register taken off the tree
   * - C2
     - Eight of the twenty level-two and level-three buffers sit at rectangle centers that fall on a
       macro, and legalization moves them 5 to 19 um, so the level-one branches are 137 to 144 um
       and the level-two branches 54 to 90 um instead of 131 and 65.
     - minor
     - None yet. The skew of 62.8 ps includes it. The specification gives the lengths as drawn and
       says that legalization moves these buffers.
     - clock report on run route-8's final database: 64.6 ps of skew at SS, 48.5 ps at FF
   * - C3
     - The trunk repeater cannot sit halfway, which is on a south-row macro, and slides to the south
       band's edge, 37.5 um from the trunk buffer, leaving about 109 um of trunk over the macro.
     - minor
     - The script's comment and the specification say where it lands. Whether it helps at all is to
       be judged on extracted parasitics.
     - clock report on run route-8's final database: 308.8 ps of insertion at SS; the repeater's
       own gain was not measured
   * - C4
     - A clock gate with no loads stopped the gate copying on an empty list.
     - minor
     - Such a gate is reported and left as it is.
     - none on this design (all 45 gates have loads)
   * - C5
     - The non-default rule is chosen by net name, so a repeater on a level-three branch would lose
       it, and the name pattern allows at most nine repeaters.
     - minor
     - None yet. No level-three branch has a repeater.
     - run cts-3 (27 nets with the rule, as intended)
   * - C6
     - The equivalence and crossing checks were claimed for the gate copies on the database of the
       first tree, with 658 copies, while the flow builds the second, with 1,205.
     - minor
     - The checks were run on the second tree after global route.
     - ``signoff run --only equiv,crossings,structure`` on run route-1's database (6 of 6, 9 of 9,
       7 of 7)
   * - C7
     - The clock plan gave the trunk and the first three H-tree levels a non-default rule of double
       width. The deck forbids a wire of an even multiple of the minimum width on M4 to M6, and
       where such a wire met a default-width via or pin the shape was not a rectangle: 108 router
       markers, 163 DRC markers and one short, all on those 27 nets.
     - major
     - The rule is double spacing at the default width (``flow/trunk_rule.tcl``).
     - Run route-2 showed the fault (``signoff run``: routing, drc, lvs). Run route-3 routed the
       whole design with the new rule: no router marker after 7 passes, and sign-off's routing,
       DRC and LVS checks passed.
   * - C8
     - The flow gave every clock net above the leaves M4 to M7, where the clock plan puts the trunk
       on M5 to M7, and the router left 41.6% of the trunk's wire on M4.
     - minor
     - Global route and the later stages give those nets M5 to M7 (``flow/grt.tcl``).
     - Run route-4: 97.5% of the trunk's wire on M5 and M6, the rest the climb from the buffers'
       pins.
   * - C9
     - The timing ECO reroutes the nets beside its new cells, and was not checked again after its
       route. One such net left 350 ps of slew at SS against 320, found only by sign-off.
     - major
     - The ECO runs in rounds, each extracting and repairing the last one's result, until a round
       finds nothing to repair (``flow/eco_rounds.sh``).
     - Run route-4: first sign-off run failed on that pin; the rounds repaired it in the second
       round, and the third found nothing to repair.
   * - C10
     - Our own IR estimate picked the macros by a name pattern that also took the tree's buffer
       beside each SRAM, which then drew 12 mW and showed a drop of 2.2 V.
     - minor
     - The macros are picked by their master.
     - Estimate on run route-4's global-route database: 2.2 V with the pattern, 13.5 mV after.
   * - P1
     - The power plan put the peak drop at the die and macro edges. Run route-4's sign-off put it
       in the channels at the H-tree buffers (11.7 mV VDD, 11.1 mV VSS at ``clktree_h_3_0``),
       where 27 to 75 uA per buffer ran along 18 nm rails to single-cut stacks at M5 pairs 5.4 um
       apart, and the rows ended short of the pair beside each macro.
     - major
     - M5 pairs every 2.7 um, the core's M6 to 0.5 um of the macros, and the BUFx24 before the last
       tree level split into two BUFx12 10.8 um apart (``flow/pdn.tcl``,
       ``flow/clock_tree.tcl``). The power plan in the specification is corrected.
     - Run ir-3: the hot spots with their causes, and the calibrated estimate on the clock-tree
       database, 8.3 mV VDD and 8.9 mV VSS, both at macro pins. Run route-8's sign-off: 8.57 mV
       VDD and 9.25 mV VSS, both at SRAM pins, and 6.50 and 5.71 mV at ``clktree_h_3_0``'s spot.
   * - P2
     - The timing ECO repaired only pins over their limit, and left the closest pin at 319.4 ps of
       slew against 320 at SS, where the next reroute beside it could push it over.
     - minor
     - The ECO repairs slew and load to 5% inside their limits and runs while any pin is closer
       (``flow/eco.tcl``).
     - On run route-4's final database the margin repair buffered 6 nets and left the closest
       pin 6.4% inside. In run route-8 the closest pin after the ECO is 1.3% inside at FF
       (315.8 ps against 320), short of the 5% margin (row E4).
   * - P3
     - The outline became a locked goal (die at most 69,100 um2), but the lock had not been copied
       into the project, so ``signoff run --only lock`` failed.
     - minor
     - The lock is in ``signoff/vesoul_rf.limits.toml``.
     - ``signoff run --only lock,design,bench,placement,goals`` on run route-4's final database:
       lock 2 of 2, goals 5 of 5 (die 69,072 um2).
   * - V1
     - The constraints are not portable: ``constraints/common.sdc`` sources a helper from the
       installed sign-off tool's folder to place the port delays at the mean clock arrival, and
       ``make views`` copied the SDCs as they stood, so a chip team reading them would lack that
       file.
     - major
     - ``make handoff`` writes one SDC per mode (``func``, ``shift``, ``bist``) from a timing
       session of the final database (``flow/handoff_sdc.tcl``): every port delay is a number, no
       file is sourced, and a comment at the top gives the ``core_clk`` and ``apb_clk`` latency that
       the block expects. ``flow/handoff_sdc_check.tcl`` times the database with each written SDC
       and with the project's own, and fails when any port's slack differs by more than 0.01 ps.
       The project's own constraints still source the helper (listed in the README).
     - ``make handoff`` on run route-4's final database: the three SDCs stand alone and give every
       port the project SDC's slack at SS within 0.01 ps. Run route-8's ``make handoff`` passed
       the same check on the signed-off database.
   * - V2
     - Views were missing: ``make views`` wrote Liberty at SS and FF and the LEF abstract, with no
       TT Liberty, no hand-off netlist and no SPEF named as a view, and nothing checked that the
       views agree with the block's own timing.
     - major
     - ``make handoff`` builds GDS, LEF, Liberty at SS, TT and FF (one corner a session, no driving
       cells or loads), both netlists, SPEF per corner and the SDCs; the LEF and the Liberty files
       are committed under ``views/`` with a ``[[rebuilt]]`` entry each in the sign-off
       configuration. ``make view-check`` compares each Liberty with flat timing of the final
       database port by port and checks the pin names of LEF, Liberty and netlist.
     - On run route-4's final database ``make view-check`` passes at SS, TT and FF (worst -0.37 ps
       over 659 inputs and 1,604 outputs per corner) and ``make view-check-negative`` fails it on
       three planted faults. On run route-8's signed-off database the view check passes at SS, TT
       and FF; its LEF and Liberty files are committed with ``[[rebuilt]]`` entries, which the
       release run judges.
   * - V3
     - The memory BIST passed on the final netlist only inside sign-off's gate simulation, and no
       run record showed that simulation for the hand-off.
     - minor
     - ``make bist-netlist`` runs a start from APB, a start from the test port and a planted stuck
       bit on the routed netlist with SDF delays at SS and FF, and ``make signoff`` runs it.
     - Run bist-1, on run route-4's routed netlist at SS and FF: both starts pass, the stuck bit
       gives ``BIST_STATUS`` 0x2006 and ``test_bist_fail`` 1, and inverted expectations fail all
       three cases. Run bist-2, on run route-8's signed-off netlist, inside its ``make signoff``:
       the same three results at SS and FF.
   * - E1
     - The timing ECO rerouted the nets of the cells whose master or place it changed. Its setup
       repair also swaps input pins, which changes neither, so the swapped nets kept wires that
       reached each other's pin. The timer took the swapped nets as wireless, so each swap looked
       like an 18 ps gain and none held once routed.
     - major
     - Setup is repaired by threshold swaps and upsizing only, and every net whose connection to
       a pin changed is routed again (``flow/eco.tcl``).
     - Run route-6: two rounds each opened with a swap on the worst path (estimate -19.3 to
       +1.7 ps), and the routed result read -16.9 and -26.6 ps. The sizing-only repair on the
       third-round database estimated +4.9 ps. In runs route-7 and route-8 no setup miss was left
       for it after the first round's slew repair, so its routed result is not yet shown.
   * - E2
     - With M5 pairs every 2.7 um, the router sent a write-row decode net 117 um down the 4 um gap
       between bank 1 and bank 2 on M3 (5.0 kohm, 102.5 ps of wire), and its paths missed setup by
       26.6 ps after routing. The same net ran on M5 over the macros in run route-4.
     - major
     - Global route blocks M2 and M3 in the gaps where macros face each other with pinless edges
       (``flow/grt.tcl``).
     - Run route-7 at global route: no overflow, -37.8 ps before repair against -64.0 ps, +23.3 ps
       after, the net's long run on M5. Routed and extracted after the first ECO round: +21.6 ps
       with no failing endpoint (route-6: -16.9 ps). Run route-8's sign-off, with the blockage:
       +21.6 ps at SS.
   * - E3
     - The ECO's repair times the routed database from the extracted SPEF, so a net that the repair
       itself creates (the output of a buffer it inserts) has no parasitics and is timed without
       wire (OpenROAD warns EST-0027). Once routed, such a net can come out just over the slew limit:
       in run route-7 the buffer of round 2 failed again in round 3 (0.2% over), so each round can
       leave work for the next, and the last round's repair is never checked by the flow.
     - minor
     - No fix at the cause. The ECO runs up to 6 rounds (``ECO_ROUNDS``, was 4) and stops as soon as
       a round finds nothing to repair; sign-off judges what the last round leaves. A round that
       ends on an unchecked repair is reported in the ECO log.
     - Runs route-7 and route-8: rounds of 28, 6 and 2 nets, then none. In run route-8 the fourth
       round found nothing over a limit, so the ECO converged.
   * - E4
     - The ECO's rounds did not stop when a round changed nothing. With every pin inside its limits
       but one closer than the 5% margin, the margin repair changed no cell and wrote a nets list
       holding one empty line, and ``flow/eco_rounds.sh`` took that as work. Run route-8 ran three
       idle rounds (9 minutes) and ended its log on the claim that the last result went unchecked.
     - minor
     - Open: the rounds should stop when a round changes no cell. It is a flow change, so it waits
       for the next one-piece run. Until then the one pin that the repair cannot improve stays
       1.3% inside its slew limit.
     - Run route-8's ECO log (rounds 4 to 6); runs eco1-1 and eco1-2 (ECO 1's rounds 3 to 6).
   * - E5
     - The ECO's route also routes every net with wires near a changed cell, clock nets included,
       with the router's result in place of the tree's route. In run route-12 the rounds rerouted
       709 nets of the clock network, and the branch of ``clktree_h_3`` into the high collector came
       out 8 ps later at SS, so ``core_clk``'s skew over every sink rose from under 77 ps on the
       routed database to 83.0 ps on the final one, over the 80 ps limit.
     - high
     - Mended, cause open: stage ``6_skew`` (``flow/skew.tcl``, ``flow/skew_check.tcl``) after the
       ECO swaps the drivers of the latest sinks one threshold flavour faster in their footprint
       and checks skew and timing at both corners. The cause, the reroute of clock nets, stays.
     - ``make clock-report`` in run route-12's first ``make signoff`` (failed, 83.0 ps). With the
       stage (27 clock gates swapped), run route-12's second ``make signoff`` (f8bdb32): clock
       report passed at 75.8 ps SS and 55.8 ps FF, ``signoff run`` SIGNOFF PASS with setup, hold
       and area unchanged and its own clock skew 61.5 ps. Run route-13's ``make signoff``: the
       stage found 76.7 ps at SS and made 1 swap; clock report passed at 75.9 ps SS and 52.5 ps FF.
   * - E6
     - The area recovery at global route (``repair_timing -recover_power``) sizes drivers down
       without checking slew. On run route-12's tree database it took the pins over the limit at
       global route from 0 to 7,082; 5,064 were left after detailed route, the first ECO round
       added 480 buffers for them, and the final database had 68,057 logic cells against the
       flow's own bound of 68,000.
     - medium
     - Mended: global route gives the driver of each net that the recovery took inside the 20%
       slew margin its earlier master back (commit 767a0cb). A second ``repair_design`` there was
       tried first and added 748 buffers.
     - ``scripts/check_cells.py`` in run route-12's ``make signoff`` (failed, 68,057). Run
       route-13 (flow of 767a0cb): 595 drivers restored at global route, 20 slew pins after
       detailed route (route-12: 5,332), 36 new cells in the first ECO round (route-12: 492);
       ``scripts/check_cells.py`` in its ``make signoff`` passed with 67,559 logic cells.
   * - W1
     - Copying the changed registers' fan-in cones from the patched RTL's synthesis would bring a
       second grant. Each age count restarts when its head commits, and a bank's commit is the
       output of its whole priority select. If only the counts and the full flag were replaced, the
       copied select could pop an aged write W (row X) from bank 0's queue while the released
       select still gave the macros the oldest read R (row Y), and W would never be written.
       Replacing the macro inputs too would rebuild the grant, the row multiplexers and the buffer
       trees of all eight macros, without their hold buffers.
     - high
     - The ECO is a netlist edit at named cut points (``flow/eco1_edit.tcl`` at commit ab0d41c). Each count restarts
       from the bank's functional write enable, taken ahead of its buffers and of the BIST
       multiplexer. In banks 1 and 3 synthesis folded it into the multiplexer's AND term, so one
       AND2 rebuilds it from the term's two functional inputs. ``head_full_q``'s D becomes its
       released D net ORed with the aged flag's next value. The patched RTL's synthesis serves
       only as the equivalence reference.
     - Runs eco1-1 and eco1-2: equivalence of the ECO's netlist against the patched RTL's synthesis
       (6 of 6 items, ``vesoul_rf-eco1`` sign-off), [frozen] 7 of 7 with 84 cells added and none
       removed, resized or moved. A trial that took the first net holding the merge flop as the commit
       failed equivalence in banks 1 and 3, which is how the folded term was found.
   * - W2
     - The plan skipped an aged write only for an older read. W (warp 3, r8) and request C reading
       warp 3 r8 are accepted at edge E with bank 0's queue empty, and 17 or more bank-0 reads
       are ahead of C. W ages at E + 16 and would be written at E + 17, before C's read, which must
       return the row as it was before W.
     - low
     - An aged write keeps the released write hold, which covers reads accepted at the same and
       earlier edges.
     - ``+test=write_age`` checks the values of a same-edge read and write of one row while the
       write waits under a stream of reads. The case itself has not been reached at the ports: the
       request queue holds four requests and sets drain in order, and the longest hold found (run
       mutants-eco1-1, a directed stimulus) lasted 11 of the 16 edges that ageing needs, with the
       read issued 13 cycles after acceptance. Bounded model checks of the block stopped
       undecided, so unreachability is not proved. The hold of an aged write is covered by the
       pipeline model instead: with the age limit at 2, a variant whose aged head ignores its hold
       is caught ("held write committed", ``make model``). ``make mutant-proof`` proves
       that a flag lasting one cycle could show at the ports only in this state.
   * - W3
     - The age state survived a core reset. The count restarted only when a write became the
       head, and the aged flag cleared only on a commit. A core reset that drops an aged head
       left the flag set, so the first write after the reset would take its bank ahead of the
       first request's read. Without a reset the flag is unknown from power-up.
     - low
     - The counts and flags clear on core reset and whenever the queue shows no head.
     - ``+test=write_age`` (a core reset while a head is aged, then a write and a read in the first
       cycle after it, every set at 4 cycles) and the four-state reset check on the ECO's netlist
       (``make xcheck-netlist``), both passed in runs eco1-1 and eco1-2. The netlist check was seen to fail on
       an ECO netlist whose ``age_q[3]`` has its D pin tied to its own QN.
   * - H1
     - The plan set the SRAM clock offset at SS, but SRAM-input hold binds at FF. The worst FF hold
       of release 1.1 is +5.4 ps, from ``u_wb_buffer.g_slot[4].data_q[174]`` to ``wd_in[174]`` of
       bank 2's low SRAM, while the worst SS hold is +15.9 ps. The tree is 0.72 times as long at
       FF, but the SRAM's 50 ps hold comes from its one typical view at every corner, so an offset
       of 30 to 50 ps at SS is only 22 to 36 ps at FF and most write-data bits would keep one to
       three cells.
     - high
     - The offset is set and measured at FF, and the goal is at most half of release 1.1's own
       count of hold-fixing cells.
     - Run cts-4: the tree stage with each schedule, hold cells counted by class before any route.
       The SRAM driver per level-three node puts the SRAM pins 23.3 ps ahead of their launchers at
       FF and leaves no hold cell on an SRAM input. Scan and port cells, which the schedule does not
       touch, are cut by the HB4xp67 delay cell and a 5 ps margin: 1,633 hold cells after global
       route against 5,248 in release 1.1 (run hold-1), 1,931 after three timing-ECO rounds of
       run route-9, which did not reach a final database, and 1,734 in run route-10's final
       database (535 port, 1,189 scan, 10 other, none on an SRAM input; ``scripts/hold_cells.py``),
       whose sign-off was cut off by a machine stop. Planned: the count and sign-off's FF hold on
       the signed-off database.
   * - H2
     - The skew window leaves about 40 ps for the offset at SS. In run route-8 the latest sink
       arrives at 308.8 ps at SS, so no sink may arrive before 228.8 ps, and the earliest SRAM pin
       is at 269.3 ps. Some launching registers are port registers, which must stay within
       47.2 ps of their mean arrival of 280.5 ps, so a fixed lead of 30 to 50 ps on every
       launcher would give 89 to 109 ps of skew.
     - high
     - The SRAMs move as far as the 80 ps window over every sink allows, and the latest branch
       (the collector registers) is brought earlier to widen it. Port registers keep their
       arrival.
     - Run cts-4: ``make clock-report`` on the tree stage, 331.5 ps and 59.0 ps at SS, 238.1 ps and
       39.1 ps at FF, with the port registers within -30.9 to +7.4 ps of the registers' mean at SS.
       Run route-10's tree stage, with the LVT clock-gate copies and leaf buffers: 339.4 ps and
       66.9 ps at SS, 240.4 ps and 41.4 ps at FF, the SRAM clock pins at 272.5 to 275.7 ps at SS
       and 199.0 to 201.9 ps at FF. Planned: the same on the final database, and sign-off's port
       skew.
   * - H3
     - A spare flop fails the project's scan check and can stop the tree builder.
       ``scripts/check_floorplan.py`` fails on any flop outside a chain, and a dont_touch flop
       placed before ``apb_clk``'s tree is built stops the tree builder (ODB-0370).
     - high
     - Spares are placed after both trees, and the own checks count ``spare_*`` cells apart from
       the logic, the flops and the chains.
     - ``make check-spares-negative``: a spare flop's output planted on a scan flop's D fails both
       ``scripts/check_spares.py`` and ``scripts/check_floorplan.py``; missing, moved, misnamed and
       untied spares were each seen to fail the spare check. The tree builder ran before the spares
       in run cts-4, and the floorplan, cell and spare checks and the scan shift passed on a tree
       database with spares. Planned: the same on the final database.
   * - H4
     - The hold-cell baseline came from the wrong database. The 5,408 cells were counted at
       placement in run cts-3, before the port buffers, the hold repair at global route and the
       ECO rounds, and no count of the released database was recorded.
     - low
     - Release 1.1's final database (run eco1-2) is counted first, by class, and the cell, area
       and power goals are set against it.
     - Run hold-1: 5,248 hold cells in release 1.1's final database (933 SRAM write data, 55 SRAM
       address and enables, 1,534 port registers, 2,716 scan inputs, 10 other), and its 173.289 mW
       split by group, equal to sign-off's figure. The plan had the SRAM inputs carrying most of
       them; the count showed the scan and port paths do.
   * - B1
     - A BIST run finds bank 2's high half failing, ``ack`` rises with ``FAIL_MACRO`` 0x20, and
       ``core_rst_n`` falls seven cycles later, before the APB side has seen ``ack``. The reset
       cleared ``ack``, and the still-high request was answered again as aborted during the
       reset, rewriting ``aborted`` and ``fail`` 0.1 to 0.9 ns before the APB side's load at the
       rise of its synchronized ``ack``. A load taking some bits old and some new could report
       ``DONE`` with ``FAIL`` at 0, with ``test_bist_fail`` already cleared by the reset.
     - serious
     - ``fail`` and ``aborted`` load only out of reset, at the edge at which ``ack`` rises, and a
       core reset lets ``ack`` fall only once the synchronized request has fallen, so the result
       holds until the APB side has taken it (specification, BIST). The crossing entry and the SDC
       comment say so.
     - ``make bist-crossing``: 1,099 cases over 12 ``apb_clk`` phases, each load checked against
       the last change of the result bits, and each report; ``make bist-crossing-negative`` fails
       the controller before the mend (12 loads 12 to 930 ps after a change, 123 wrong reports)
       and the mutants check's survivor in the mended one. Both in CI and ``make signoff`` (run
       bist-crossing-1).
