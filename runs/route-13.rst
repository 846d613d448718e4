The slew restore after the area recovery: route-13
==================================================

Run route-12 signed off on ``signoff run`` but missed the flow's own bound on logic cells by 57
(68,057 against 68,000). Of the cells it added after global route, 480 were buffers that the
first ECO round put on slew pins left by the area recovery at global route. Run route-13 lays the
same RTL out with the global-route stage of commit 767a0cb, which gives those drivers their
earlier masters back.

Trials at global route
----------------------

Each trial ran the global-route stage outside the flow on run route-12's tree database
(``5_cts.odb``), with a copy of ``flow/grt.tcl`` that also prints the slew violations and the
design area (macros included) around the recovery, at 4 to 8 threads beside route-12's sign-off.

.. code-block:: text

   before the recovery        0 pins over the slew limit, design area 32,579.0 um2
   after the recovery         7,082 pins over the limit, 32,383.4 um2 (5,078 cells resized)

   trial 1: a second repair_design -slew_margin 20 -cap_margin 20 after the recovery
                              597 nets inside the margin, 441 resized, 748 buffers, area +0.6%
                              (stopped there: it takes back the recovered area and adds cells)
   trial 2: the restore       stopped with 'invalid command name "NULL"': the timer names pins
                              without escapes and the database escapes an instance's brackets
   trial 3: the restore, with the names escaped (commit 767a0cb)
                              pass 1: 595 drivers restored; pass 2: none inside the margin
                              after it: setup +7.6 ps, 0 slew and 0 load violations, 32,474.5 um2
                              hold repair: 85 hold buffers (route-12: 198)
                              end: setup -2.7 ps (4 failing), hold +5.0 ps, 2 slew pins

``scripts/hold_cells.py`` and ``scripts/check_cells.py`` on trial 3's database and on run
route-12's global-route database:

.. code-block:: text

                              route-12       trial 3
   standard cells, no taps    9,850.0 um2    9,941.1 um2
   logic cells                67,503         67,504
   hold cells                 1,766          1,767

The restore keeps 105 of the 196 um2 that the recovery took off. The ECO rounds of run route-11,
whose routed database had 8 slew pins, added few cells; if route-13 does the same, it should end
near 67,600 logic cells and under release 1.2's 10,000 um2, though by less than run route-12.

The run
-------

Run route-12's build folder was copied aside first (/var/cache/vesoul_rf/route12-build). The
clone /work/one17 was moved to commit 767a0cb and ``make signoff THREADS=12 ECO=repair
SIGNOFF_ARGS="-j 12 --record"`` started at 23:50 UTC. Synthesis, floorplan, power grid,
placement and the clock trees have the same inputs as in run route-12 and were kept from it
(their figures are in runs/route-12.rst); make began at global route.

.. code-block:: text

   global route        1,834 s (beside a CI run); no overflow; before repair setup -77.3 ps,
                       hold -9.6 ps, as in run route-12
                       recovery: 5,078 cells resized; restore pass 1: 595 drivers, pass 2: none;
                       after it setup +7.6 ps, 0 slew and 0 load violations
                       85 hold buffers; after repair setup -2.7 ps (4 failing), hold +5.0 ps
   detailed route      7,107 s, 41.5 GB; violations 22,332, 2,814, 1,705, 50, 2, 2, 0
   Vt recovery input   setup -58.4 ps (23 failing), hold -2.2 ps (5 failing), 20 pins over the
                       slew limit, on the stage's own extraction
                       (route-12: -33.7 ps with 10 failing, -1.3 ps, 5,332 slew pins)
   Vt recovery         16,879 swaps, 843 s; setup -58.5 ps (283 failing), hold +0.6 ps, 20 slew pins
   ECO round 1         routed input: setup -57.6 ps (275 failing), hold +1.6 ps, 20 slew pins
                       repair: 27 buffers and 10 resizes on 34 slew nets, 137 resizes for setup
                       (125 Vt swaps; estimate +16.5 ps), 9 hold buffers (estimate +6.5 ps);
                       438 nets to route and 2,874 beside them; route under way at 03:04 UTC

Global route gave exactly trial 3's figures. The restore did what it was for: 20 slew pins on the
routed database where run route-12 had 5,332. Setup after routing is 25 ps worse than in run
route-12, and the Vt recovery then leaves 283 endpoints failing, all left to the ECO rounds.

The worst paths at SS on the recovery's result (its database and the first ECO round's
extraction, read outside the flow): ``wb_data[116]`` to ``u_wb_buffer.stage_data_q[116]`` at
-58.7 ps, where the global-route hold cell ``hold14068`` (HB4xp67) drives 16.7 fF of wire with a
390.5 ps slew, one of the 20 slew pins; then write data into the SRAMs, ``wd_in`` of bank 0's and
bank 2's low macros, at -52 to -58 ps. The first ECO round's repair estimates +16.5 ps for them
with 36 new cells (route-12's first round: 492); whether the routed result holds that is not yet
known.
