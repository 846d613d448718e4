Routed to the end: route-2
==========================

This run took the database after global route of run route-1 (clock tree of run cts-3, commit
1f3a7f9's global-route stage) through detailed route, a change of the trunk's routing rule, the
scripted timing ECO, the final database, GDS, the hand-off views and a whole ``signoff run``.
Every stage ran at 12 threads on the 15 cores of this machine. Global route is the one of run
route-1 (no overflow, 22% of the tracks, M6 over the macros at most 41.9%).

Detailed route with the double-width trunk
------------------------------------------

``flow/route.tcl`` with a limit of 30 passes (commit 4e652a6). The passes repeated run route-1's
counts exactly, pass for pass, at 12 threads instead of 8. The first pass took 27 minutes, the
second 40, the whole route 2 h 34 min; memory peaked at 43.2 GB of the machine's 47.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 10
     - 20
     - 25
     - 29
   * - Violations
     - 21,115
     - 2,742
     - 1,808
     - 439
     - 171
     - 109
     - 156
     - 108

The marker file of the last pass, read by net (every marker names a net of the trunk rule):

.. code-block:: text

   markers 108
   Metal Spacing        M4        1
   Metal Spacing        M6        1
   Rect Only            M2        3
   Rect Only            M4       48
   Rect Only            M5       54
   Short                M6        1
   top nets: clktree_h_2_1_net 15, clktree_h_1_1_net 12, clktree_h_2_net 12,
             clktree_h_2_0_net 12, clktree_h_3_3_net 11, ...

All 108 lie on the 27 nets of the trunk and the first three H-tree levels, which carried a
non-default rule of double width and double spacing. M2 to M6 accept only rectangles, and where
a double-width wire met a via or a pin of default width the joint was not a rectangle; the router
moved these joints from pass to pass but never removed them. The rule is now double spacing at
the default width (``flow/trunk_rule.tcl``, commit d926fc8), which keeps the neighbours off the
trunk. ``scripts/reroute_trunk.tcl`` gave this database the new rule, removed the wires of the 27
nets and ran the router again with every other wire kept.

The trunk reroute (``scripts/reroute_trunk.tcl`` on the router's database, 12 threads) did not
finish. Its first pass took 26 minutes over the whole die and ended with 263 violations, none of
them rectangle-only, and its second pass 28 minutes with 12. The third pass stopped the tool after
55 minutes in all:

.. code-block:: text

   [ERROR DRT-1231] Pin u_wb_buffer.g_slot\[2\].data_q\[501\]$_DFF_P_/SI does not have access point

That pin's net was not among the 27 whose wires were removed. No database was written. A second
try from the database after global route with the new rule (``REROUTE_DB=6_1_grt.odb``, 8
threads, run beside the sign-off run) was killed by the kernel for want of memory in its first
pass, when the sign-off run's tools and the router together passed the machine's 47 GB.

What was signed off
-------------------

For lack of time for another route and ECO, the final database was written from the routed
database with the double-width trunk and its 108 markers (``6_route.odb`` after fill). The
scripted timing ECO (``flow/eco.tcl``) was not run, so ``6_eco.odb`` is that database unchanged.
``flow/final.tcl``, ``make gds``, ``make views`` and ``make clock-report`` then ran on it, and
``signoff run signoff/vesoul_rf.toml -j 12 --record`` ran on the result (working tree of commit
50cefc1; the flow changes after d926fc8 do not touch this database).

Timing of the final database in the flow (``flow/final.tcl``, flow SDC, extracted parasitics, SS
and FF loaded together):

.. code-block:: text

   setup WNS -22.4 ps, TNS -318.2 ps, failing endpoints 35
   hold WNS -4.0 ps, TNS -52.5 ps, failing endpoints 40

The worst setup path runs from an SRAM read register of bank 3 through the BIST compare into
``u_bank3.fail_hi``; the worst hold paths end on write-buffer slot registers fed by the stage
register. Slew misses the 320 ps limit on 43 pins at SS, the worst 427 ps on a scan input in the
write buffer.

``core_clk`` on the extracted database (``scripts/clock_report.tcl``, one corner a session, every
sink, SRAMs included):

.. code-block:: text

   core_clk at ss: 12628 sinks, insertion 326.4 ps, earliest 254.8 ps, skew 71.6 ps
   core_clk SRAMs at ss: 284.0 to 316.5 ps
   core_clk at ff: 12628 sinks, insertion 246.8 ps, earliest 186.9 ps, skew 59.9 ps
   PASS core_clk within 350.0 ps insertion and 80.0 ps skew at ss and at ff

Against the placement estimate of run cts-3 (305.2 and 62.8 ps at SS) the routed tree is 21 ps
slower and 9 ps more skewed, inside both limits. ``apb_clk``: 52.0 ps insertion, 2.0 ps skew at SS.

IR drop (sign-off ``ir``, static, power-virus activity at 172 mW, fed at the 136 VDD and 124 VSS
bump points): worst 11.7 mV (1.86%, at most 2.4% at simulated power) on VDD at the H-tree buffer
``clktree_h_3_0``, and 11.5 mV (1.83%) on VSS. The maps (``scripts/ir_map.py``) are
``route-2-vdd.png`` and ``route-2-vss.png``; the worst drop lies in the channel between the north
macros of banks 2 and 3.

.. image:: route-2-vdd.png
   :width: 45%
.. image:: route-2-vss.png
   :width: 45%

The layout picture of the final database is ``route-2.png``.

The sign-off run
----------------

``signoff run signoff/vesoul_rf.toml -j 12 --record`` took 84 minutes. The timing checks ended
58 minutes in, and the routing check, which reruns the router's checker tile by tile, was the last
to end. Its last line:

.. code-block:: text

   SIGNOFF FAIL vesoul_rf (not signed off): 23 passed; failed: routing, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, design, structure, bench (16 of 16), coverage, equivalence (6 of 6), placement,
mutants, rtl, gate simulation of the final netlist (24 of 24), power (172 mW in the virus at SS),
crossings, grid, macros, parasitics, corners, IR, exceptions, clocks (24 of 24), constrained, sdc
and goals. The kit has no antenna rules. The figures went to ``runs/signoff.csv``.

Failed, by class (each now a row in ``signoff/pending``):

.. code-block:: text

   routing     rules/Rect_Only/M2 3, M4 48, M5 54; Metal_Spacing M4 1, M6 1; Short M6 1;
               shorts: clktree_h_3_3_net to net8671 on M6 at 184.062 257.168 um
   drc         M4.W.3 102, M5.W.3 31, M6.W.3 4 (width an even multiple of the minimum);
               M4.AUX.3 16, M5.AUX.3 10 (bent shapes); 144 of the die's 720 windows sampled
   lvs         1 short: clktree_h_3_3_net to net8671
   slack       setup/func/SS and setup/bist/SS -22.4 ps, 35 of 28,708 endpoints, 316 ps in all;
               hold/func/FF, hold/shift/FF, hold/bist/FF -4.0 ps, 36 of 28,702, 51 ps in all
   electrical  slew in every mode: 43 pins over 320 ps at SS (worst 427 ps), 3 at FF (321 ps);
               port_buffers: 91 ports meet logic with no buffer between

Every routing, DRC and LVS failure lies on the trunk nets and their double-width rule, which the
deck forbids outright (no wire of an even multiple of the minimum width on M4 to M6), so the rule
change is needed whatever the router does. Worst paths:

.. code-block:: text

   setup, func, SS: u_bank3.read_hi[93] (SRAM read register) -> 2 AND, AO22, AO221, OR4,
          3 buffers, OAI21, AOI21 -> u_bank3.fail_hi (BIST compare), slack -22.4 ps,
          clock 339.6 ps at the launch
   hold, func, FF:  u_wb_buffer.stage_data_q[213] -> u_wb_buffer.g_slot[4].data_q[213],
          slack -4.0 ps

Own checks on the final database: ``scripts/check_cells.py`` passes (SLVT 3.9%, utilization
47.9% with the macros, die 230.47 x 299.70 um, aspect 1.3004); ``scripts/check_floorplan.py``
passes on it; the scan shift simulation of the final netlist passes on all 17 chains once the
models of the x2 and x4 clock gates were added (it stopped at compile without them, commit
9610cc9).

What follows
------------

Route the whole design again with the double-spacing trunk, from a flow run of the committed
scripts, with nothing else on the machine; run the scripted ECO on that database for the setup,
hold and slew misses, with port buffers added at the floorplan; then sign off again.
