Release 1.2 routed to a final database: route-10
=================================================

This run was the first attempt at release 1.2's one-piece ``make signoff``: a clean clone with an
empty build folder, 12 threads, ``make signoff THREADS=12 ECO=repair SIGNOFF_ARGS="-j 12
--record"``. It reached a final database with every flow stage done, but the machine was shut
down while sign-off and the own checks were running, and its build folder was lost with it.
There is therefore no sign-off verdict and no report of this run to show; the figures below were
read from the stage logs and the own scripts while the run went on. Run route-11 is the one-piece
run that replaces it.

The two tries
-------------

- Try 1, commit 58e44be, from an empty build folder: synthesis to detailed route, then the new
  Vt recovery stage (``6_recover``) stopped with ``recover: FAIL``. The timer's running worst
  slack had gone stale through the swaps of master and read -1,130 ps with no failing endpoint;
  a fresh timing of the same database gave +1.46 ps.
- Try 2, commit d9a6da1 (``sta::delays_invalid`` after each batch and pass), the same command in
  the same clone: the stages up to ``6_route`` had unchanged inputs and were kept, recovery and
  the ECO rounds ran to the final database. Because of the reuse, try 2 is not a one-piece run.

Stages
------

.. code-block:: text

   synthesis            66 s
   power grid          106 s
   global placement    401 s
   clock trees         145 s    1,195 clock-gate copies, 381 tree buffers, 76 spare groups (836 cells)
   global route        447 s    no overflow; after repair setup +22.0 ps SS, hold +5.0 ps FF
   detailed route    2,465 s    40.1 GB; violations 21,413, 2,658, 1,488, 30, 1, 1, 0
                                922,976 um of wire, 775,062 vias
   Vt recovery         339 s    18,920 swaps
   ECO rounds          4 rounds, the fourth changing no cell

The spare groups sit on a grid of 28.54 by 27.05 um. At the tree stage (``make clock-report`` on
the tree database) ``core_clk`` had 339.4 ps insertion and 66.9 ps skew at SS, 240.4 and 41.4 ps at
FF, with the SRAM clock pins at 272.5 to 275.7 ps at SS and 199.0 to 201.9 ps at FF; ``apb_clk``
had 56.4 / 2.6 ps at SS and 34.7 / 1.8 ps at FF. The tree-stage repair put in 1,396 hold cells,
all ``HB4xp67``, and the global-route repair brought them to 1,725.

Vt recovery
-----------

The routed database came in at +1.7 ps of setup at SS, -8.3 ps of hold at FF and 8 slew pins over
the limit, on the recovery stage's own extraction. The stage swaps in batches by setup slack and
keeps the input's margins (setup at least min(20, input - 1) ps, hold at least min(6, input) - 2
ps, no slew pin added):

.. code-block:: text

   cells by flavour    SLVT    LVT      RVT
   before             1,469   20,403   45,910
   after                425    3,571   63,786
   setup +1.5 ps, hold -5.7 ps after recovery

Timing ECO rounds
-----------------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Slew pins over the limit
     - Nets routed again
   * - 1
     - +1.5
     - -5.7
     - 8
     - 102 (931 near, 50 cells changed; 877 s, 27.4 GB)
   * - 2
     - +11.5
     - +4.9
     - 0
     - 8
   * - 3
     - +16.3
     - +3.6
     - 0
     - 2
   * - 4
     - +16.3
     - +7.1
     - 0 (one pin 0.3% inside the limit)
     - none: no cell changed, the rounds stop (row E4)

The last ECO route left no router violation. The flow's timing of the final database: setup
+16.3 ps at SS and hold +7.1 ps at FF.

Own counts on the final database
--------------------------------

.. code-block:: text

   hold cells (scripts/hold_cells.py)   1,734: 535 port, 1,189 scan, 10 other, 0 SRAM   bound 2,624
   logic cells (scripts/check_cells.py) 67,072: LVT 3,598, RVT 63,028, SLVT 446       bound 68,000
   spares                               836 cells, RVT, 69 um2
   standard-cell area without taps      9,988.6 um2                                     goal 10,000

The power of this database was not measured before the machine went down. On run route-9's
routed database with its own extraction, ``scripts/power_groups.tcl`` gave 173.139 mW before a
Vt recovery and 171.348 mW after it (registers 16.0 to 14.6 mW, other logic 20.5 to 20.2 mW); on
the recovered database the script's own consistency check failed, the groups summing to
75.3502 mW against 75.3484 mW from ``report_power`` for the same set of cells. That 1.8 uW
mismatch is not explained.

What this run showed
--------------------

- The area is 11 um2 inside its goal and the slew margin of one pin is 0.3%: both are thin, and
  the sign-off figures of route-11 decide them.
- The recovery stage must time afresh after a swap of master; the flow now does.
