First route of the hand-built tree
==================================

This run took the clock tree of run cts-3 (second version) through global route, repair on
global-route parasitics and detailed route, with ``flow/grt.tcl`` and ``flow/route.tcl`` of commit
1f3a7f9 at 8 threads. Global route was clean in 20 minutes. Detailed route did not finish in the
time left, so there is no routed database, no GDS and no sign-off run of the routed design yet.

Global route
------------

No overflow on any layer, and the design is far from crowded (22% of the tracks overall, M2 the
fullest at 34%). M6 over the macros stays well below the review's concern, with 42% of the free M6
tracks over ``u_bank3.u_sram_hi.u_macro`` at most, the macro next to channel B's outer end.

.. code-block:: text

   M2              808161        271328           33.57%             0 /  0 /  0
   M3             1344151        397188           29.55%             0 /  0 /  0
   M4             1238029        349002           28.19%             0 /  0 /  0
   M5             1427190        261669           18.33%             0 /  0 /  0
   M6             1144949        225342           19.68%             0 /  0 /  0
   M7             1120716         79241            7.07%             0 /  0 /  0
   macro                          tracks  max use mean use  max pct
   u_bank1.u_sram_hi.u_macro        1213      425    263.4    35.0%
   u_bank3.u_sram_hi.u_macro        1213      508    362.4    41.9%
   global route: no overflow
   after global route: setup -13.2 ps, hold -5.6 ps
   [INFO RSZ-0032] Inserted 271 hold buffers.
   after repair: setup 1.6 ps, hold 10.0 ps

After repair on global-route parasitics the design has 68,789 cells (taps, fill and macros apart),
of which 5,679 are hold buffers and 1,604 belong to the clock tree, gates included.
``scripts/check_cells.py`` on that database gives 3.9% SLVT cells and 47.9% utilization with the
macros.

Detailed route
--------------

The router's first pass took 43 minutes and its first repair pass 58, both over the whole die,
and its memory peaked at 40.9 GB of the machine's 47. The remaining passes work only where
violations are left, about 2.5 minutes each, but the count fell slowly after the fourth:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 5
     - 9
     - 13
     - 20
   * - Violations
     - 21,115
     - 2,742
     - 1,808
     - 439
     - 296
     - 225
     - 147
     - 121

The run was stopped during pass 21, three hours and eight minutes after it started. The last
count, after pass 20:

.. code-block:: text

   Viol/Layer          M2     M4     M5
   Recheck              1      0      0
   Rect Only            9     69     42

In the first pass the violations were mostly end-of-line keep-outs on M2 (6,658), where the cell
pins are reached, and what is left are shapes that break the rectangle-only rule of M4 and M5,
where wires join vias. The router writes its marker file only at the end, so the places of these
last violations have not been read.

What follows
------------

A route that takes most of a working day cannot be iterated. Next time, the detailed route gets a
pass limit and its own saved database, the remaining markers are read from that database, and the
last violations are mended by the scripted ECO stage. The M2 end-of-line keep-outs point at the
cell pins' access rather than at the tracks, since global route left half of M2 free, so the
placement density around the crossbar and the hold buffers is the first thing to look at.

On the database after global route, ``signoff run --only placement,grid,macros`` passed (4 of 4,
7 of 7, 7 of 7), with the grid fed at the bump points. Its power and IR checks stopped, as they
must, because extraction found no routed net.

Our own IR estimate (``flow/ir_estimate.tcl``, vectorless, as in run ir-2) on this database gave an
average drop of 7.4 mV on VDD and 7.9 mV on VSS but a worst drop of 2.2 V, which only cells that
the solver sees without a supply connection can give, while the sign-off grid check found every
supply pin connected. The difference was not looked into, so the estimate gives no figure here.

Not run: the ECO stage, extraction, the final database, GDS, the clock report on extracted
parasitics and the other sign-off checks of a routed design.
