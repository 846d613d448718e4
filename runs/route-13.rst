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
                       438 nets to route and 2,874 beside them; route stopped by the end of the session

Global route gave exactly trial 3's figures. The restore did what it was for: 20 slew pins on the
routed database where run route-12 had 5,332. Setup after routing is 25 ps worse than in run
route-12, and the Vt recovery then leaves 283 endpoints failing, all left to the ECO rounds.

The worst paths at SS on the recovery's result (its database and the first ECO round's
extraction, read outside the flow): ``wb_data[116]`` to ``u_wb_buffer.stage_data_q[116]`` at
-58.7 ps, where the global-route hold cell ``hold14068`` (HB4xp67) drives 16.7 fF of wire with a
390.5 ps slew, one of the 20 slew pins; then write data into the SRAMs, ``wd_in`` of bank 0's and
bank 2's low macros, at -52 to -58 ps. The first ECO round's repair estimates +16.5 ps for them
with 36 new cells (route-12's first round: 492).

The ECO rounds and the skew stage
---------------------------------

The session that ran ECO round 1's route ended while it was routing. In the next session the clone
was laid anew at the same path (commit f2f30bf, whose stage files equal 767a0cb's) with the build
folder linked back; every stamp up to the Vt recovery matched its inputs' content, and ``make
signoff`` with the same arguments started again at 03:38 UTC. The ECO rounds restart from the Vt
recovery's database.

.. code-block:: text

   round 1   routed input: setup -57.6 ps (275 failing), hold +1.6 ps, 20 slew pins
             repair: 27 buffers and 10 resizes on 34 slew nets, 137 resizes for setup
             (125 Vt swaps), 9 hold buffers; route of 438 nets and 2,874 beside them:
             0 violations, 3,373 s, 36.0 GB
   round 2   routed input: setup +2.8 ps (0 failing), hold +4.4 ps, 7 slew pins
             repair: 14 buffers on 11 slew nets, 38 resizes for setup (37 Vt swaps),
             5 hold buffers; route of 126 nets and 894 beside them: 0 violations, 2,217 s
   round 3   routed input: setup +14.2 ps, hold +6.8 ps, no slew pin
             repair: 2 resizes for setup; route of 8 nets and 60 beside them: 0 violations, 579 s
   round 4   routed input: setup +16.3 ps, hold +6.2 ps, no slew pin; nothing to repair, done
   6_skew    input skew 76.7 ps at SS; 1 swap; 75.9 ps; setup +16.3 ps, hold +6.2 ps (pass)

Round 1 gained 60.4 ps of setup on the routed result with 36 new cells and 147 resizes; route-12's
first round gained 28.7 ps with 492 new cells. ``scripts/check_cells.py`` on the ECO's result
(``6_eco.odb``), read outside the flow: 67,559 logic cells, spares apart (route-12's final:
68,057), SLVT 1.0%, 10,087 um2 of standard cells with taps.

Sign-off
--------

``make signoff THREADS=12 ECO=repair SIGNOFF_ARGS="-j 12 --record"`` (03:38 to 07:34 UTC): the
build step (ECO rounds, skew stage, final database, GDS, views, hand-off) took 9,545 s and
``signoff run`` 4,587 s (15.1 GB), beside the own checks. A CI run in another clone
(``.ci/run``, empty HOME, ``nice -n 10``) ran beside the build step's last 30 minutes.

``signoff run``: **SIGNOFF PASS**, 29 passed (not applicable: frozen, antenna, levels, faults,
record), goals 13 of 13. ``--record`` wrote the run's figures to ``runs/signoff.csv``, which is
committed with this record.

.. code-block:: text

                          route-12 (f8bdb32)      route-13
   setup, SS              +17.1 ps                +16.8 ps
   hold, FF               +6.1 ps                 +6.2 ps
   hold, SS               +21.8 ps                +18.5 ps
   standard-cell area     9,927.0 um2             9,946.5 um2
   placed cells           68,893                  68,395
   power-virus power, SS  170.23 mW               170.10 mW (leakage 1.321 mW)
   static IR drop         9.21 mV, 1.46%          9.21 mV, 1.46%
   sign-off clock skew    61.5 ps                 63.3 ps
   wire length            934,844 um              933,082 um
   router and DRC         0 and 0                 0 and 0

Every own check passed, and ``make signoff`` ended "every step passed" and "sign-off met: every
step passed":

.. code-block:: text

   scripts/check_cells.py    67,559 logic cells, spares apart (at most 68,000); SLVT 1.0%;
                             10,087 um2 of standard cells with taps; aspect 1.3004
   make clock-report         core_clk skew 75.9 ps at SS (insertion 319.7 ps), 52.5 ps at FF
                             (insertion 230.3 ps), limits 80 and 350 ps
   hold count                1,781 hold cells (route-12: 1,789), 2.6% of the cells
   make bist-netlist         SS and FF on the final netlist with SDF: pass, 1,198 s
   make bist-crossing        pass, and its unmended controller fails as it must
   scan shift, make xcheck, make xcheck-netlist, scripts/check_floorplan.py, the spare check
   and its failing case, the view check: pass

The end of the run's log (excerpt):

.. code-block:: text

   SIGNOFF PASS vesoul_rf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   build            pass
   signoff          pass (SIGNOFF PASS)
   clock-report     pass
   scan-sim         pass
   xcheck           pass
   xcheck-netlist   pass
   check-floorplan  pass
   check-cells      pass
   hold-count       pass
   check-spares     pass
   check-spares-negative pass
   view-check       pass
   bist-netlist     pass
   bist-crossing    pass
   bist-crossing-negative pass
   every step passed
   sign-off met: every step passed

The run is not one piece from an empty build folder: route-12's stages to the clock trees were
kept (same inputs), and its global route to Vt recovery ran in one session and its ECO rounds to
the end in the next, through the same ``make`` target with the build folder linked back.

The picture of the final database is runs/route-13.png.

.. image:: route-13.png
   :width: 300
   :alt: Routed Vesoul-RF, run route-13
