Runs
====

Each row is one run of the flow at full size, SS corner, flow SDC. Slack is in ps, area in um2
(standard cells including taps, macros apart). A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-1
     - 32bf39e
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,478
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - 32bf39e
     - detailed placement
     - -157.8
     - -21,650
     - -
     - 0
     - -
     - 9,144
     - `place-1 <place-1.rst>`_
   * - place-2
     - 32bf39e
     - detailed placement
     - -26.2
     - -1,075
     - -
     - 0
     - -
     - 9,164
     - `place-2 <place-2.rst>`_
   * - place-3
     - c4a7bef
     - detailed placement
     - 27.0
     - 0
     - -
     - 0
     - -
     - 9,124
     - `place-3 <place-3.rst>`_
   * - place-4
     - 44fb2a6
     - detailed placement
     - 21.6
     - 0
     - -
     - 0
     - -
     - 9,268
     - `place-3 <place-3.rst>`_
   * - cts-1
     - 32bf39e
     - global route (detailed route stopped)
     - -219.8
     - -
     - -74.1
     - 0
     - -
     - about 10,000
     - `cts-1 <cts-1.rst>`_
   * - ir-1
     - 44fb2a6
     - IR estimate on place-4
     - 21.6
     - 0
     - -
     - 0
     - -
     - 9,268
     - `ir-1 <ir-1.rst>`_
   * - ir-2
     - 44fb2a6
     - IR estimate, new grid, placed
     - 21.6
     - 0
     - -
     - 0
     - -
     - 9,266
     - `ir-2 <ir-2.rst>`_
   * - scan-1
     - 44fb2a6
     - detailed placement, scan shift simulation
     - 21.6
     - 0
     - -
     - 0
     - -
     - 9,266
     - `scan-1 <scan-1.rst>`_
   * - cts-2
     - 44fb2a6
     - clock tree and repair
     - 1.8
     - 0
     - 9.7
     - -
     - -
     - 32,806 with macros
     - `cts-2 <cts-2.rst>`_
   * - cts-3
     - 44fb2a6
     - hand-built clock tree and repair
     - 1.5
     - 0
     - 9.7
     - -
     - -
     - 32,497 with macros
     - `cts-3 <cts-3.rst>`_
   * - route-1
     - 44fb2a6
     - global route and repair; detailed route stopped
     - 1.6
     - 0
     - 10.0
     - 0
     - about 120 router violations
     - 32,497 with macros, before repair
     - `route-1 <route-1.rst>`_
   * - route-2
     - 44fb2a6
     - detailed route (30 passes), final, GDS, views, whole sign-off run; no ECO
     - -22.4
     - -318.2
     - -4.0
     - 0
     - 108 router markers; sign-off 163 DRC markers, 1 short
     - 10,183 (standard cells with taps)
     - `route-2 <route-2.rst>`_
   * - route-3
     - 44fb2a6
     - rebuilt from global placement; detailed route (7 passes), final, GDS, views, whole sign-off
       run (SIGNOFF OPEN); ECO not routed
     - 2.2
     - 0
     - -5.4 (FF)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 10,198 (standard cells with taps)
     - `route-3 <route-3.rst>`_
   * - eco-1
     - 44fb2a6
     - timing ECO on route-3's routed database, routed with the other nets held; final, GDS,
       views, whole sign-off run (SIGNOFF PASS)
     - 16.3
     - 0
     - 4.7 (FF)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 10,199 (standard cells with taps)
     - `eco-1 <eco-1.rst>`_
   * - route-4
     - 44fb2a6
     - built by ``make signoff`` in a clean clone, clock nets above the leaves on M5 to M7;
       detailed route (6 passes), ECO in three rounds, final, GDS, views, whole sign-off run
       (SIGNOFF PASS; the first, one-round ECO failed on one slew pin)
     - 29.0
     - 0
     - 6.5 (FF)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 10,229 (standard cells with taps)
     - `route-4 <route-4.rst>`_
   * - ir-3
     - 44fb2a6
     - IR hot spots of run route-4's sign-off, and the grid and tree fixes judged with the
       calibrated IR estimate on clock-tree databases
     - -
     - -
     - -
     - -
     - -
     - -
     - `ir-3 <ir-3.rst>`_
   * - route-5
     - 44fb2a6
     - M5 pairs every 2.7 um and the split H-tree buffer (e242046), built with make in steps
       through detailed route; no sign-off run
     - 22.3 (global route)
     - 0
     - 4.4 (global route)
     - 0
     - 0 router markers after 8 passes
     - -
     - `route-5 <route-5.rst>`_

   * - route-6
     - 44fb2a6
     - the closure's one-piece ``make signoff`` at 0629236 from an empty build folder; repeated
       route-5 through detailed route, stopped in the third ECO round (setup not converging:
       -34.5, -16.9, -26.6 ps); no sign-off run
     - -26.6 (routed, extracted)
     - -
     - 6.1 (routed, extracted)
     - 0
     - 0 router markers after 8 passes; each ECO route 0
     - -
     - `route-6 <route-6.rst>`_
   * - route-7
     - 44fb2a6
     - run route-6's clock-tree database with the macro gaps blocked at global route and the
       sizing-only ECO (bffa37a); detailed route and three ECO rounds, the third's route unfinished;
       no sign-off run
     - 21.6 (routed, extracted, ECO round 2)
     - 0
     - 5.4 (routed, extracted, ECO round 3)
     - 0
     - 0 router markers after 7 passes; each ECO route 0
     - -
     - `route-7 <route-7.rst>`_
   * - route-8
     - 44fb2a6
     - the closure's one-piece ``make signoff`` at ffa647f from an empty build folder, 12 threads,
       2 h 27 min: detailed route (7 passes), ECO converged in round 4 (rounds 5 and 6 idle), final,
       GDS, hand-off views, whole sign-off run (SIGNOFF PASS) and every own check passed
     - 21.6
     - 0
     - 5.4 (FF)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 10,338 (standard cells with taps)
     - `route-8 <route-8.rst>`_
   * - release-1
     - 44fb2a6
     - ``signoff run --release`` at 42dc8a1 on run route-8's database, with the committed views
       judged by ``[[rebuilt]]`` and the figures by ``record`` (SIGNOFF PASS, release 1.0)
     - 21.6
     - 0
     - 5.4 (FF)
     - -
     - sign-off DRC, LVS and routing clean
     - -
     - `release-1 <release-1.rst>`_
   * - eco1-1
     - 44fb2a6 with ``eco/eco1-rtl.patch``
     - ECO 1 (write age limit) in stages on release 1.0 rebuilt from an empty build folder at
       2cefd20 (its sign-off: SIGNOFF PASS): netlist edit of 82 cells, route with the other nets
       held, six timing-ECO rounds (one repair), final, GDS, views, hand-off; ECO sign-off 29 passed
       and ``record`` without a row, then with ``--record`` SIGNOFF PASS (30 passed, ``rebuilt`` 4 of 4,
       ``frozen`` 7 of 7), and ``--release`` at 5e871b8 SIGNOFF PASS (31 passed); every own check
       passed
     - 23.7
     - 0
     - 5.4 (FF)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 10,142 (sign-off cell area; release 1.0 rebuild 10,128)
     - `eco1-1 <eco1-1.rst>`_
   * - eco1-2
     - 44fb2a6 with ``eco/eco1-rtl.patch``
     - one ``make signoff`` at ab0d41c from an empty build folder, 12 threads: release 1.0 and ECO 1
       built and judged (SIGNOFF PASS for both, 28 and 29 passed, every own check passed), then
       ``--release`` on the ECO configuration at ab0d41c (SIGNOFF PASS); both databases equal to
       run eco1-1's in content (release 1.1)
     - 23.7
     - 0
     - 5.4 (FF)
     - 0
     - 0 router markers; sign-off DRC, LVS and routing clean
     - 10,142 (sign-off cell area; release 1.0 10,128)
     - `eco1-2 <eco1-2.rst>`_
   * - cts-4
     - release 1.1's RTL (417c09b)
     - release 1.2's tree stage compared by schedule and hold repair, then global route with the
       chosen one (SRAM driver per level-three node, HB4xp67 hold cells at 5 ps, spares), 12 threads
     - 24.9
     - 0
     - 3.5 (FF, flow)
     - 0
     - -
     - 10,185 (9,976 without taps, spares included)
     - `cts-4 <cts-4.rst>`_
   * - route-9
     - release 1.1's RTL (417c09b), flow f3b7ad2
     - release 1.2's detailed route (0 violations in seven passes, 38.5 min, 40.0 GB) and three
       timing-ECO rounds (five reached); stopped by the end of the session in the rounds, no final
       database
     - 23.7 (ECO round 5 input)
     - -
     - 6.0 (FF, flow)
     - 0
     - 0 after the main route; 10 router markers left by the second ECO round's route
     - -
     - `route-9 <route-9.rst>`_
   * - route-10
     - release 1.1's RTL (417c09b), flow d9a6da1
     - release 1.2 to a final database: detailed route (0 violations in seven passes, 41 min,
       40.1 GB), Vt recovery, four timing-ECO rounds, the fourth changing no cell; sign-off and
       the own checks were cut off by a machine stop, and the build folder was lost
     - 16.3
     - 0
     - 7.1 (FF, flow)
     - 0
     - 0
     - 9,988.6 without taps, spares included
     - `route-10 <route-10.rst>`_
   * - route-11
     - release 1.1's RTL (417c09b), flow d9a6da1, commit d3b9e2c
     - release 1.2's one-piece ``make signoff`` from an empty build folder: every stage's figures
       equal to route-10's, final database, views, own checks; ``signoff run`` under way at the
       end of the session that landed this row
     - 16.3
     - 0
     - 7.1 (FF, flow)
     - 0
     - 0
     - 9,988.6 without taps, spares included
     - `route-11 <route-11.rst>`_

   * - route-12
     - the mended BIST crossing (672b28f; flow of 01911d0 and 16a6006, equal for every stage)
     - the mend with release 1.2's flow and the area recovery at global route; ECO rounds 2 to 5
       carried on by hand in the next session; SIGNOFF PASS (29 passed, goals 13 of 13); own
       checks: ``core_clk`` skew 83.0 ps at SS over the 80 ps limit, 68,057 logic cells over the
       own bound of 68,000. With stage ``6_skew`` added (f8bdb32): SIGNOFF PASS again, skew
       75.8 ps, every own check passed but the logic cells (68,057); ``make signoff`` not met
     - 17.1
     - 0
     - 6.1 (FF)
     - 0
     - 0
     - 9,927.0 without taps, spares included
     - `route-12 <route-12.rst>`_
   * - route-13
     - the mended BIST crossing, flow 767a0cb
     - route-12's stages to the clock trees, then global route with the slew restore after the
       area recovery; detailed route clean, 20 slew pins after it (route-12: 5,332); four ECO
       rounds (36, 19 and 0 new cells, the fourth changing none), skew stage (1 swap); SIGNOFF
       PASS (29 passed, goals 13 of 13) and every own check passed, 67,559 logic cells;
       ``make signoff`` met
     - 16.8
     - 0
     - 6.2 (FF)
     - 0
     - 0
     - 9,946.5 without taps, spares included
     - `route-13 <route-13.rst>`_

Records of checks outside the flow: the memory BIST on the routed netlist (`bist-1 <bist-1.rst>`_,
`bist-2 <bist-2.rst>`_), the own checks (`own-checks <own-checks.rst>`_) and the model checks of
release 1.1's age logic against hand mutants (`mutants-eco1-1 <mutants-eco1-1.rst>`_), and the
count of release 1.1's hold cells by class with its power-virus power by group, the baseline of
release 1.2 (`hold-1 <hold-1.rst>`_), and the BIST result crossing under core resets swept over
the end of a run, with its mend and the function checks of the mended RTL (`bist-crossing-1
<bist-crossing-1.rst>`_).
