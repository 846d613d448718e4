Clock layers M5 to M7, built by make signoff in a clean clone: route-4
======================================================================

This run gives the clock nets above the leaf drivers M5 to M7 from global route on, and is the
first to be built by ``make signoff`` in a clone with an empty build folder rather than from the
cache. Every stage ran at 12 threads with ``ECO=repair``.

How it was built
----------------

A clone of commit b3a2982 in a folder of its own, with an empty build folder, ran ``make grt
THREADS=12`` in the session before (synthesis to global route, run eco-1's record). It was then
brought to commit 906f957, which raises the clock layer range, and ``make cts`` did nothing, since
no input of synthesis, floorplan, grid, placement or the tree had changed in content. ``make signoff
THREADS=12 ECO=repair SIGNOFF_ARGS="-j 12 --record"`` then ran global route, detailed route, the
ECO, the final database, GDS, views, ``signoff run`` and the own checks. Commits 5d56004, 6c3a2a6
and b61d721 (the bench's trace of the readies, its model check, documents and the IR estimate
script, none of them an input of a flow stage) were pulled into the clone before its sign-off step.

That sign-off run failed on one slew pin beside the ECO (below). Commits 5dec251 and b10a491 made
the ECO run in rounds, and ``make gds views THREADS=12 ECO=repair`` rebuilt the ECO and everything
after it from the routed database; ``signoff run`` and the own checks ran again on the result
at commit b10a491.

Clock layers
------------

The global router applies its clock layer range to the clock nets that drive no register or macro:
the trunk, the H-tree's levels, the clock ports' nets and the ``apb_clk`` root, 39 nets. The flow
gave them M4 to M7 until now, and the router left 41.6% of run route-3's trunk below M5, nearly all of it on M4. From global route
on (``flow/grt.tcl``, and the routing and ECO scripts) the range is M5 to M7.

Global route
------------

No overflow, in 21 minutes with repair. Before and after repair, SS, global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Global route
     - route-3
     - route-4
   * - Setup before repair (ps)
     - -36.9
     - -20.1
   * - Hold before repair (ps)
     - -17.9
     - -12.9
   * - Setup after repair (ps)
     - 6.2
     - 8.1
   * - Hold after repair (ps)
     - 8.5
     - 9.4
   * - M6 over the macros, worst macro (``reports/6_m6_over_macros.rpt``)
     - 42.5% (bank 3 high)
     - 41.0% (bank 3 high)

Detailed route
--------------

``flow/route.tcl``, pass limit 30: no violation after 6 passes, 1 h 19 min of routing, 38.3 GB at
peak. No mending round was needed. Wire 916,965 um, 773,369 vias.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 19,468
     - 2,088
     - 896
     - 16
     - 1
     - 0
   * - Minutes
     - 27.0
     - 36.2
     - 10.6
     - 4.8
     - 0.3
     - 0.2

The 27 nets of the trunk and the first three levels (``reports/6_clock_trunk.rpt``):

.. code-block:: text

   clock trunk: 27 nets, 3611.2 um on M5 to M7, 93.8 um on M1 to M4 (2.5%)
   (route-3:            2174.0 um on M5 to M7, 1545.6 um on M1 to M4 (41.6%))

M5 carries 2,027 um and M6 1,584 um, M7 0.3 um. What is left below M5 is the climb from the
buffers' pins, at most 16.1 um on one net (``clktree_h_3_1_net``, 11.0 um of it on M4).

The ECO
-------

The first sign-off run took the ECO as the stage stood, one round:

.. code-block:: text

   routed: setup 1.5 ps (0 failing), hold -3.5 ps (2 failing), slew 7, load 0
   4 slew violations -> 2 buffers, 3 resized; 15 hold endpoints under the 5 ps margin -> 9 buffers
   eco route: 27 nets of the repair and 232 nets near its 14 cells to route; 74147 nets held
   passes: 309, 22, 10, 4, 4, 0 violations; 10.7 minutes, 17.6 GB
   flow, final database: setup 29.2 ps, hold 6.3 ps

Its ``signoff run`` ended:

.. code-block:: text

   SIGNOFF FAIL vesoul_rf (not signed off): 26 passed; failed: electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record
   slew/func/SS  fail  1 pins over; worst u_wb_buffer.stage_data_q[229]$_DFF_P_/D 0.3502 ns (at most 0.32)

The same pin failed in the shift and bist modes; at TT it was 312.5 ps. Everything else passed:
setup +29.0 ps at SS, hold +6.5 ps at FF, IR 1.85% VDD and 1.77% VSS, power 173.2 mW, routing,
DRC and LVS clean. The pin's net (``net9864``) joins the port buffer of ``wb_data[229]`` at the
north edge to its staging register 132 um south. It was not among the repair's nets: it was one of
the 232 that the ECO's route reroutes because they pass within 0.5 um of a changed cell on M1 to
M3, and it came out of that slower. The flow's own extraction of the final database gives the same
350.2 ps, so the flow could have seen it; the stage did not look again after its route.

Two changes followed:

- ``flow/eco_rounds.sh`` (commit 5dec251) runs the ECO in rounds: each round's routed result is
  extracted and repaired again, until a round finds nothing to repair (at most ``ECO_ROUNDS``, 4).
- In its first try the second round stopped: the stage's own check found 20 signal nets without
  wires after the router. The ECO's route takes the held nets' global-route guides away for the
  router's run, and did not give them back, so the nets that the second round rerouted beside its
  cells had no guides and the router left them alone. The guides are now put back on release
  (commit b10a491).

The ECO rounds of the signed-off database (``flow/eco_rounds.sh``, commit b10a491):

.. code-block:: text

   eco round 1: routed: setup 1.5 ps (0 failing), hold -3.5 ps (2 failing), slew 7, load 0
   round 1: eco route: 27 nets of the repair and 232 nets near its 14 cells to route; 74147 nets held
   round 1: eco route: 74147 nets released, 0 with changed wires
   eco round 2: routed: setup 29.2 ps (0 failing), hold 6.3 ps (0 failing), slew 1, load 0
   round 2: eco route: 4 nets of the repair and 66 nets near its 2 cells to route; 74338 nets held
   round 2: eco route: 74338 nets released, 0 with changed wires
   eco round 3: routed: setup 29.2 ps (0 failing), hold 6.2 ps (0 failing), slew 0, load 0
   eco round 3: nothing to repair, done

Round 1 repeated the first run's ECO exactly (same cells, same 309, 22, 10, 4, 4, 0 violations).
Round 2 buffered the slow net (``wire18552``) and added one hold buffer under the 5 ps margin
(``hold18553``); its route took 146, 5, 1 and 0 violations in four passes. The flow's timing of the
final database: setup 29.2 ps, hold 6.2 ps, at SS and FF.

The sign-off run
----------------

.. code-block:: text

   signoff run signoff/vesoul_rf.toml --out build/signoff/vesoul_rf -j 12 --record   (b10a491)
   SIGNOFF PASS vesoul_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

in 85 minutes, the routing check the longest (5,090 s). Passed: lock (2 of 2), size, design,
structure, bench (16 of 16), coverage, equivalence (6 of 6), mutants, placement, crossings, rtl,
gate simulation of the final netlist (24 of 24), grid, LVS (7 of 7), DRC (3 of 3), macros, power,
parasitics, electrical (19 of 19), slack (54 of 54), corners, IR, exceptions, clocks (24 of 24),
constrained, sdc, routing (6 of 6) and goals. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   setup       +29.0 ps at SS (func, bist): req_src2[2] to u_req_queue.hazard_q[4]; +134.5 ps at TT
   hold        +6.5 ps at FF (every mode): u_swizzle_lo.g_lane[1].lane_out[83] to the scan input
               of u_collector_lo.g_operand[1].value[83]; +9.7 ps at TT, +8.8 ps at SS
   slew        no pin over 320 ps; closest place8244/A, 319.4 ps at SS;
               u_wb_buffer.stage_data_q[229]/D no longer the worst
   routing     0 rule violations, shorts or opens of 74,439 signal nets, none above M7
   drc         0 markers in the judged rules; the deck ran on 144 of the die's 720 windows (its
               default sample); the SRAMs are black boxes taken as their LEF pins
   lvs         0 shorts and opens; the kit has no LVS deck, so the GDS's metal and vias were
               traced to the cells' pins and no device was extracted
   ir          VDD 1.85% (11.7 mV at clktree_h_3_0), VSS 1.77% (11.1 mV at clktree_h_3_0),
               against 2.4% at simulated power
   power       173.2 mW in the virus at SS; wire 917,058 um, 774,622 vias

Against run eco-1, setup gained 12.7 ps at SS and hold 1.8 ps at FF. The slew margin is still
small: 0.6 ps at SS on ``place8244/A``.

IR drop maps (``scripts/ir_map.py`` on this run's ir folder):

.. image:: route-4-vdd.png
   :width: 45%
.. image:: route-4-vss.png
   :width: 45%

The layout picture of the final database is ``route-4.png``.

.. image:: route-4.png
   :width: 45%

Own checks
----------

The own checks of ``make signoff`` ran by hand on the signed-off database, beside ``signoff run``,
with the commands of ``mk/signoff.mk`` (every one passed; the first run's own checks, inside ``make
signoff``, passed too, with the same clock figures):

.. code-block:: text

   clock-report  core_clk at SS: 12628 sinks, insertion 315.4 ps, skew 67.3 ps; SRAMs 278.9 to
                 313.4 ps; at FF: 235.6 ps, 56.8 ps (limits 350 and 80); apb_clk 52.3 ps, 2.0 ps
   check-cells   71,694 logic cells: LVT 19,064, RVT 49,857, SLVT 2,773 (3.9%, at most 28%);
                 48.3% utilization with the macros; die 230.47 x 299.70 um, aspect 1.3004
   scan-sim      17 chains hold 12,665 of 12,665 scan flops; scan shift PASS
   xcheck        no control output unknown after reset; XCHECK PASS
   floorplan     floorplan targets met on the floorplan and the final database

With the trunk on M5 and M6, the insertion at SS is 8.3 ps shorter than run eco-1's (323.7 ps) and
the skew 3.7 ps smaller (71.0 ps).

The lock
--------

The first sign-off run had no ``../shared/lock`` beside the clone, so its lock check was not
applicable and compared nothing. ``signoff run signoff/vesoul_rf.toml --only lock`` then ran in the
clone with the lock in place, at b61d721: 2 of 2 items passed, and ``signoff lock`` gave LOCK PASS
(0 of 1 locked files missing or changed). The second sign-off run had the lock beside the clone and its lock check passed (2 of 2).

Not run
-------

``make signoff`` did not run in one piece from an empty build folder: synthesis to global route ran
in one session at b3a2982, the rest at the commits above, with ``make`` deciding from the content
of each stage's inputs what to run again. The held-net copy of the ECO's route still has no check
of its own beyond the digest of each held net's wires.
