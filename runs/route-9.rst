First route of release 1.2: route-9
===================================

This run took the release 1.2 flow of commit f3b7ad2 (the tree and hold repair of run cts-4, with
SLVT clock-gate copies and leaf buffers) from global route through detailed route and into the
timing ECO rounds, at 12 threads, in the build folder of run cts-4. It was started to learn whether
about 1,600 ``HB4xp67`` hold cells route clean and what the route and the ECO take back from the
margins. The session ended while the ECO rounds were still running, so there is no final database,
no extraction beyond the ECO's own, and no sign-off.

Detailed route
--------------

The main route converged in seven passes, with no DRT-1231 (pin without access) and nothing left
for the mend rounds:

.. code-block:: text

   pass 0  22,200 violations      pass 4  2
   pass 1   2,510                 pass 5  2
   pass 2   1,527                 pass 6  0
   pass 3      31
   route: 0 violations left
   6_route 2309.78 s 40017156 kB

That is 38.5 minutes and 40.0 GB, against 40.5 minutes in run route-8. The wire is 923,533 um with
773,915 vias (release 1.1: 921,040 um, 793,977 vias). The trunk keeps 3,650.5 um on M5 to M7 and
116.8 um below (3.1%). The xp delay cells, which the platform keeps out of synthesis for pin
access, gave no access fault.

Timing ECO rounds
-----------------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Slew pins over the limit
     - Hold cells added
     - Nets routed again (repair, near)
   * - 1
     - +14.5
     - -7.7 (6 failing)
     - 13
     - 221
     - 466, 4,031
   * - 2
     - +2.2
     - +3.4
     - 6
     - 67
     - 152, 1,113
   * - 3
     - -6.7 (1 failing)
     - +5.4
     - 6
     - 10
     - 24
   * - 4
     - +23.7
     - +6.0
     - 0 (one pin 1.2% inside, under the 5% margin)
     - 1
     - 4
   * - 5
     - +23.7
     - +6.0
     - 18
     - 0
     - 2

Each round repairs to 16 ps of setup and 6 ps of hold, so the first round has hundreds of hold
endpoints between 0 and 6 ps to repair on extracted parasitics; the global-route repair had left
them at 5 ps on its estimate. The hold cells added
fall from 221 to 1, so hold converges, and setup came back to +23.7 ps at the fourth round. Setup
swung on the way: each round's route also reroutes the nets within 0.5 um of the changed cells (4,031
in the first round), and the worst path moved from +14.5 to -6.7 ps as they were rerouted. The
second round's route ended with 5 router markers, its mend round routed 2 nets again and left 10
(``mend round 1: 2 nets routed again, violations 5 -> 10``), and the rounds went on: nothing in
``flow/eco_rounds.sh`` stops on markers that an ECO route leaves. That is a fault of the flow to
fix before the next run, since the next round routes only its own nets and the markers could
reach sign-off (the third round's route reported 0 markers, but we did not check whether its
report covers the second round's). The first two rounds took about 25 minutes each, mostly the
route of the near nets at up to 36 GB, and the later ones a few minutes.

Slew did not settle: the fourth round's route, of 4 nets and those beside them, left 18 pins over
the limit at the fifth round's input, against none at the fourth's. The sixth and last round was
running when this record was written, and the run stops with the session.

Counts so far: 1,633 hold cells after global route and 299 added by four rounds, 1,932 in all
against the goal of 2,624.

What follows
------------

- The next run takes the LVT clock-gate copies and leaf buffers of commit 42b2a44 (run cts-4,
  about 1.1 mW less at the tree stage) from the tree stage.
- The ECO's first round is large because the global-route repair stops at 5 ps of hold and the
  ECO asks for 6. Either margin can move, and the number of near nets that each round reroutes is
  what makes the rounds slow and moves setup.
- An ECO route that leaves router markers must stop the rounds (or be mended until none is
  left), as the main route's stage does.
- The power, the area and the clock figures of a routed release 1.2 database are still to be
  measured, and sign-off has not run on it.
