The mended BIST crossing, laid out: route-12
============================================

Run route-12 builds the main source with the mend of the BIST result crossing (design review row
B1, run bist-crossing-1) with release 1.2's flow and judges it: ``make signoff THREADS=12
ECO=repair SIGNOFF_ARGS="-j 12 --record"`` in a clean clone (/work/one17) that began with an empty
build folder, with no commit pulled in while a start ran.

Two starts
----------

- First start, commit 672b28f (the mend), 08:09 to 09:31: synthesis 137 s, floorplan 5 s, power
  grid 213 s, global placement 663 s and its check 28 s, detailed placement 49 s, clock trees
  295 s (76 spare groups, 836 cells, pitch 28.54 by 27.05 um), global route 877 s: no overflow,
  setup -77.3 ps and hold -9.6 ps before its repair (runs route-10 and route-11: -27.7 and -18.5),
  -0.6 ps (one endpoint) and +5.0 ps after it. That database had 67,530 logic cells, 1,793 hold
  cells and 10,047.7 um2 of standard cells without taps (``scripts/hold_cells.py``), above release
  1.2's goal of 10,000 um2 before the ECO rounds, which only add area; runs route-10 and route-11
  ended at 9,988.6 um2 with the RTL before the mend. The start was stopped in detailed route.
- Trial on that database (placement parasitics, 3 threads, outside the flow): ``repair_timing
  -recover_power 100 -setup_margin 25`` resized 4,968 cells and took the design area from 32,601
  to 32,401 um2 (macros included) with the worst setup slack unchanged at -0.43 ps and hold at
  +1.08 ps.
- Second start, commit 01911d0, which adds that recovery to the global-route stage after its setup
  repair and before its hold repair. The clone was moved to the new commit and ``make signoff`` was
  called again with the same arguments; the stages up to the clock trees had unchanged inputs and
  were kept (their figures are those above), and global route and everything after it ran anew.
  This is therefore not a one-piece run from an empty build folder at one commit: its first seven
  stages were made at commit 672b28f, whose inputs for them equal 01911d0's.

Second start: what it gave
--------------------------

.. code-block:: text

   global route        no overflow; before repair setup -77.3 ps, hold -9.6 ps
                       recovery: 5,078 cells resized; after repair setup -5.5 ps (11 failing), hold +5.0 ps
                       9,850.0 um2 of standard cells without taps, 68,339 cells, 1,766 hold cells
   detailed route      6,772 s, 40.5 GB; violations 22,513, 2,783, 1,707, 42, 7, 1, 0
   Vt recovery input   setup -33.7 ps (10 failing), hold -1.3 ps (2 failing), 5,332 pins over the
                       slew limit (worst 94.8% over), on the stage's own extraction
   Vt recovery         16,328 swaps, 929 s; setup -33.8 ps (11 failing), 5,064 slew pins
   ECO round 1         routed input: setup -34.2 ps (11 failing), hold +1.2 ps, 5,064 slew pins
                       repair: 295 slew nets (480 buffers, 114 resizes), 25 Vt swaps for setup,
                       12 hold buffers; 631 cells changed, 949 nets to route
                       route: 949 nets and 9,612 nets beside the changed cells, 60,220 held;
                       5,028 s, 37.9 GB; 0 violations left
   ECO round 2         routed input: setup -5.5 ps (2 failing), hold +1.4 ps, 18 slew pins
                       9,920.0 um2 of standard cells without taps, 68,831 cells, 1,778 hold cells
                       repair: 39 buffers on 26 slew nets, 16 Vt swaps and resizes for setup
                       (estimate +16.3 ps), 9 hold buffers (estimate +6.1 ps); 121 nets to route
                       route: stopped by the end of the session after 2,710 s, in its last passes

The last session's record said that this start was stopped in the Vt recovery stage. It was not:
``make`` went on into the timing ECO, and the end of that session stopped it in round 2's route.
Seen on the build folder in the next session, round 1 had repaired the slew that the recovery at
global route had caused (5,064 pins to 18) and had left setup at -5.5 ps, with the standard cells
under the area goal. The recovery at global route was therefore put back into the flow (commit
53c58de, which takes back 69cdce2; the flow files are again those of 01911d0), and this start was
carried on from ECO round 2.

Carried on from ECO round 2
---------------------------

The build folder of the second start (/var/cache/vesoul_rf/one17-build) was intact: every stage
stamp's hashes matched the files of the clone, and round 1's result was in ``6_eco_input.odb``. The
rounds were carried on at 15:03 with a copy of ``flow/eco_rounds.sh`` whose loop starts at round 2
on that file (kept outside the tree: the loop bounds and the first input are its only changes),
with the environment that ``mk/backend.mk`` gives the script, at 12 threads. Round 2's extraction
and repair gave the same figures as before the stop. The clone was then moved to commit 16a6006,
whose files for every stage equal those of 01911d0, and ``make signoff THREADS=12 ECO=repair
SIGNOFF_ARGS="-j 12 --record"`` was called again at 17:09: the stamps and databases up to the ECO
were kept, and make began at the final database.

.. code-block:: text

   ECO round 2         route: 121 nets and 1,537 beside them; 2,778 s, 32.1 GB; 0 violations left
   ECO round 3         routed input: setup +3.5 ps, hold +4.9 ps, 1 slew pin (1.3% over)
                       repair: 11 buffers on 8 slew nets, 7 Vt swaps for setup (estimate +16.4 ps),
                       2 hold buffers; route: 39 nets and 423 beside them; 1,792 s, 27.7 GB; 0 left
   ECO round 4         routed input: setup +15.4 ps, hold +6.1 ps, no slew pin, closest 4.0% inside
                       repair: 1 buffer, 3 Vt swaps; route: 13 nets and 96 beside them; 679 s; 0 left
   ECO round 5         routed input: setup +17.1 ps, hold +6.1 ps, closest slew 5.1% inside:
                       nothing to repair, done; the last ECO route left no router violation
   ECO result          68,893 cells, 9,927.0 um2 of standard cells without taps, 1,789 hold cells
                       (``scripts/hold_cells.py`` on ``6_eco.odb``)

The flow's figures are on its own extraction at both corners; sign-off's are below.

Sign-off and own checks
-----------------------

``make signoff``'s build step (final database, GDS, hand-off views, 1,693 s) ended at 17:38, and
``signoff run`` and the own checks then ran side by side. This is not a one-piece run from an
empty build folder at one commit: the stages up to the clock trees were made at commit 672b28f,
global route to ECO round 1 at 01911d0, and the rest at 16a6006, whose files for every stage are
the same; ECO rounds 2 to 5 were run by hand as described above.

``signoff run signoff/vesoul_rf.toml -j 12 --record`` at 16a6006, read from
``build/signoff/vesoul_rf/report.json``: **SIGNOFF PASS**, 29 passed (rebuilt, lock, size, design,
structure, bench 16 of 16, coverage, equiv, rtl, mutants, gatesim 24 of 24, grid, lvs,
crossings 9 of 9, drc, macros, parasitics, electrical 19 of 19, slack 54 of 54, corners, power,
ir, routing, placement, exceptions, clocks 24 of 24, constrained, sdc, goals 13 of 13); not
applicable: frozen, antenna, levels, faults, record (``--record`` writes the figures; the clone's
``runs/signoff.csv`` was not committed, since this database is not a release).

.. code-block:: text

   setup, SS              +17.1 ps (func and bist; goal at least +15)   shift +649.5 ps
   hold, FF               +6.1 ps (func, shift, bist; goal at least +5); SS +21.7 ps
   standard-cell area     9,927.0 um2 (goal at most 10,000)
   power-virus power, SS  170.2 mW (goal at most 172.0), 124.2 mW of it the SRAMs' estimate
   static IR drop         9.21 mV, 1.46%
   cells                  68,893 placed, 56,670 logic in sign-off's count, 62,616 synthesized
   sign-off clock figures skew 68.7 ps, latency 292.9 ps at SS (sign-off's own measure)

Own checks (``build/signoff/steps``):

- Passed: scan shift (17 chains, 12,685 of 12,685 flops, 182 s), ``make xcheck`` and
  ``make xcheck-netlist``, ``scripts/check_floorplan.py``, hold count (1,789 against at most
  2,624), the spare check and its failing case, the view check at SS, TT and FF (329 s),
  ``make bist-netlist`` (1,296 s: the three cases at SS and FF, 0 errors; the SDF fold of the
  spare cells' tied inputs worked on the full netlist, where run route-11 had 1,530 SDF errors),
  ``make bist-crossing`` (1,099 cases, 0 misses) and ``make bist-crossing-negative``.
- **Failed: ``make clock-report``.** ``core_clk`` skew over every sink, the SRAMs included, is
  83.0 ps at SS on the final database against the specification's 80 ps (insertion 327.0 ps at
  ``u_collector_hi.g_operand[1].value[209]``, earliest 243.9 ps at bank 3's low SRAM); 58.5 ps at
  FF. Insertion is within 350 ps at both corners. Sign-off's own clock figures (68.7 ps) do not
  measure this target.
- **Failed: ``scripts/check_cells.py``.** 68,057 logic cells, spares apart, against the flow's own
  bound of 68,000 for release 1.2 (release 1.1: 70,710); every other item of it passed (SLVT 1.1%,
  outline, macros).

``make signoff`` therefore ended with "sign-off not met".

The skew miss, read
-------------------

The latest sinks are collector registers behind LVT clock gates on ``clktree_h_3``'s branch.
Timed with the same script on the routed database before the ECO (``6_route.odb`` with its own
extraction), no sink was later than 319.8 ps and the skew was under 77 ps; the same branch was
5 to 9 ps earlier at each level (``clktree_h_3`` 170.9 against 175.8 ps late arrival, the clock
gate ``u_icg_clone14`` 336.1 against 344.2 ps). No clock cell changed between global route and
the final database. What changed is the wire: the ECO's route also routes every net with wires
near a changed cell (``flow/eco_route.py``), and the four rounds listed 709 nets of the clock
network among those (622 in round 1), ``clktree_h_3``'s branch among them.

The fix is a stage after the ECO (``flow/skew.tcl``, ``flow/skew_check.tcl``, stage ``6_skew``,
commit 761ca14): the drivers of the sinks later than the earliest plus 76 ps go one threshold
flavour faster, in the same footprint, so that no wire changes. Run by hand on this run's
``6_eco.odb`` with its own extraction: 27 clock gates LVT to SLVT, skew 75.8 ps at SS and 55.8 ps
at FF (``scripts/clock_report.tcl``), setup +17.1 ps and hold +6.1 ps unchanged in the flow's
timing at both corners. ``make skew THREADS=12 ECO=repair`` in the clone at commit 615ce2c
(about 8 minutes, extraction included) ran the stage through make from the same ``6_eco.odb``, with the
same swaps and figures, and both clock reports passed. The final database after it has not been
through ``signoff run`` or the own checks. Keeping the clock nets out of the ECO's reroute would remove the cause; it is
not done, since a held clock net beside a new cell can block its pins (the reason for the
reroute), and it would need the ECO rounds again.

After it, ``make gds views handoff THREADS=12 ECO=repair`` in the same clone at 615ce2c made the
final database, GDS, views and hand-off from ``6_skew.odb`` (20:04 to 20:38 UTC, exit 0, both
hand-off SDC checks passed).

Sign-off after the skew stage
-----------------------------

In the next session the clone was laid anew at the same path (/work/one17) at commit f8bdb32,
whose files for every stage equal 615ce2c's, with the surviving build folder linked in; every
stamp's hashes matched. ``make signoff THREADS=12 ECO=repair SIGNOFF_ARGS="-j 12 --record"``
(21:29 to 23:49 UTC) found the build step made (46 s) and ran ``signoff run`` (8,335 s, 15.2 GB)
beside the own checks.

``signoff run``: **SIGNOFF PASS**, 29 passed, goals 13 of 13, the same checks as before the skew
stage. The swaps moved only the clock figures and the power:

.. code-block:: text

                          before the skew stage   after it
   setup, SS              +17.1 ps                +17.1 ps
   hold, FF               +6.1 ps                 +6.1 ps
   standard-cell area     9,927.0 um2             9,927.0 um2
   power-virus power, SS  170.21 mW               170.23 mW (leakage 1.330 to 1.335 mW)
   static IR drop         9.21 mV, 1.46%          9.21 mV, 1.46%
   sign-off clock skew    68.7 ps                 61.5 ps
   make clock-report, SS  83.0 ps (fail)          75.8 ps, insertion 319.8 ps (pass)
   make clock-report, FF  58.5 ps                 55.8 ps, insertion 233.8 ps (pass)

Every own check passed but one: scan shift, ``make xcheck``, ``make xcheck-netlist``,
``scripts/check_floorplan.py``, the clock report, hold count (1,789), the spare check and its
failing case, the view check, ``make bist-netlist`` (1,484 s, 0 SDF errors), ``make
bist-crossing`` and its failing case. **``scripts/check_cells.py`` failed again**: 68,057 logic
cells against the flow's bound of 68,000. ``make signoff`` ended "1 of 15 steps failed or open,
sign-off not met". The row ``check-cells`` in ``signoff/pending`` lists it.

The logic cells, read
---------------------

``scripts/check_cells.py`` on each stage's database of this run:

.. code-block:: text

   5_cts.odb           66,855     (run route-11: 66,420)
   6_1_grt.odb         67,503
   6_route.odb         67,503
   6_recover.odb       67,503     Vt swaps only
   ECO round 1         67,995     480 buffers on the slew pins that the recovery left
   6_eco.odb           68,057     rounds 2 to 4
   final.odb           68,057     27 clock gates swapped in their footprint

Run route-11 ended at 67,072, with 102 nets rerouted in its first ECO round and 8 slew pins on
its routed database. Here the area recovery at global route (``repair_timing -recover_power``)
had sized drivers down without checking slew, a known fault of the tool (OpenROAD issue
"repair_timing -recover_power generates DRV violations"). Timed on a copy of this run's tree
database outside the flow, the recovery took the pins over the limit at global route from 0 to
7,082. After routing 5,064 were left, and ECO round 1 added 480 buffers for them, 492 cells in
all. The bound was missed by that repair. Commit 767a0cb changes the global-route stage so that
the driver of each net taken inside the 20% margin gets its earlier master back; run route-13
lays the mend out with it.

.. image:: route-12.png
   :width: 300
   :alt: Run route-12's final database

``make final-picture`` on the final database (before the skew stage): spare groups as white
squares, the SRAM clock drivers as red crosses, the SRAMs' own clock buffers as yellow crosses.

What it showed
--------------

- The mend of the BIST crossing changes only ``rf_mbist`` (a few gates), but the placement that
  follows from it differs: at global route the first start had 584 more logic cells than run
  route-10 had at detailed route, 68 more hold cells, and 10,047.7 um2 of standard cells, so
  release 1.2's area goal of 10,000 um2 (met at 9,988.6 um2 by runs route-10 and route-11) is
  not met by the flow as it stands. The margin had been listed as thin.
- ``repair_timing -recover_power`` at global route meets the area goal (9,927.0 um2 at sign-off),
  but sizes drivers down without checking slew: the routed database had 5,064 slew pins, the
  first ECO round cost a route of 949 nets and 9,612 beside them (84 minutes), and its 480
  buffers put the design 57 cells over the flow's logic-cell bound.
- The ECO's reroute of nets beside changed cells takes clock nets too, and moved the skew over the
  specification's limit. Stage ``6_skew`` brought it back to 75.8 ps with no other sign-off
  figure changed but the power (+0.03 mW).
- On this machine the build step up to the ECO takes about as long as in run route-11 (detailed
  route 113 min), so ``make signoff`` with its sign-off run takes longer than a working session:
  here about 4.5 hours of build to the ECO, about 3 h 20 min of ECO rounds, 28 minutes of build step
  and 2 h 7 min of ``signoff run``.
