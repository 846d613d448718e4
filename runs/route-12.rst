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

What it showed
--------------

- The mend of the BIST crossing changes only ``rf_mbist`` (a few gates), but the placement that
  follows from it differs: at global route the first start had 584 more logic cells than run
  route-10 had at detailed route, 68 more hold cells, and 10,047.7 um2 of standard cells, so
  release 1.2's area goal of 10,000 um2 (met at 9,988.6 um2 by runs route-10 and route-11) is
  not met by the flow as it stands. The margin had been listed as thin.
- An area recovery must respect the routed slew: ``repair_timing -recover_power`` at global route
  does not, on this design. This is the first attempt at the area goal for the mended RTL.
- On this machine the build step up to the ECO takes about as long as in run route-11 (detailed
  route 113 min), so ``make signoff`` with its sign-off run takes longer than a working session.
