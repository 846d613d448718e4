Release 1.0 and ECO 1 from an empty build folder in one make signoff: eco1-2
============================================================================

Run eco1-2 is ``make signoff THREADS=12 ECO=repair SIGNOFF_ARGS="-j 12 --record"`` at commit
ab0d41c, in a fresh clone with an empty build folder and no lock folder beside it. No commit was
pulled in while it ran. It started at 03:11 and ended at 06:36 UTC on 2026-12-23 (3 h 24 min 49 s,
peak 40.1 GB in the release's detailed route). It built release 1.0 to GDS and its hand-off views,
then ran side by side the release's ``signoff run`` and own checks and ECO 1's build, ``signoff
run`` and own checks. Both configurations ended with **SIGNOFF PASS** and every step of both passed.
This is the run that signs release 1.1 off.

.. code-block:: text

   SIGNOFF PASS vesoul_rf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS vesoul_rf-eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   == summary, release 1.0
   build            pass
   signoff          pass (SIGNOFF PASS)
   clock-report     pass
   scan-sim         pass
   xcheck           pass
   check-floorplan  pass
   check-cells      pass
   view-check       pass
   bist-netlist     pass
   every step passed
   == summary, ECO 1 (release 1.1)
   build            pass
   signoff          pass (SIGNOFF PASS)
   clock-report     pass
   scan-sim         pass
   xcheck-netlist   pass
   check-floorplan  pass
   check-cells      pass
   view-check       pass
   bist-netlist     pass
   every step passed
   sign-off met: every step of both releases passed

Two checks were not applicable in the clone and were made afterwards:

- ``lock``: the clone had no lock folder beside it. ``signoff run --only lock`` on both
  configurations in the working checkout at the same commit passed (2 of 2 and 1 of 1).
- ``record``: with ``--record`` the figures are written to ``runs/signoff.csv``, not compared.
  The clone's ``runs/signoff.csv`` was unchanged byte for byte after both runs had written their
  19 and 20 rows, so every figure equals the committed one. ``signoff run --release`` on the ECO
  configuration then compared them (below).

Same databases as run eco1-1
----------------------------

``scripts/odb_digest.py`` finds both final databases equal in content to those of run eco1-1,
which was built in stages at commits 2cefd20 to 85f8686:

.. code-block:: text

   release 1.0 final.odb   cells 3d3c57c4...  nets 10289457...  wires 9bb21215...  guides 5911b2ff...   all same
   ECO 1 final.odb         cells, nets, wires and guides                                             all same

The ECO's hand-off LEF and Liberty at SS, TT and FF equal the files committed under
``views/release-1.1/`` byte for byte (``cmp``), so no view had to be committed again. The IR maps,
the hot-spot table and the layout pictures made from this run (``make run-record``, ``make
eco1-picture``) are byte for byte those of run eco1-1, so the record shows eco1-1's files below.
The one hot-spot figure that differs (8.17 against 8.16 mV in the comparison column) comes from
comparing with run eco1-1 in place of run route-8.

Stage times
-----------

The release's build took 1 h 52 min. The parallel part took 1 h 32 min: the ECO's synthesis, edit,
route (10 min 16 s, 13.4 GB), six timing rounds and hand-off in 45 min 23 s, then its ``signoff
run`` in 47 min 11 s, while the release's ``signoff run`` (44 min 52 s) and own checks ran beside
them. Release 1.0's detailed route took 48 min 3 s (7 passes, 21,825, 2,515, 1,430, 19, 7, 7, 0
violations, as in run route-8), 7 min 32 s more than in run route-8 on this machine with nothing
beside it.

.. include:: eco1-2-times.rst

The ECO
-------

The edit found the same cut points and stitched the same flops as in run eco1-1:

.. code-block:: text

   eco1: bank 0: write enable terms _046847_, reset net8955, head valid _003227_, full D _013074_
   eco1: bank 1: write enable terms _041254_ _046831_, reset net8955, head valid _003228_, full D _013073_
   eco1: bank 2: write enable terms _048163_, reset net8955, head valid _003229_, full D _013072_
   eco1: bank 3: write enable terms _036417_ _046853_, reset net8955, head valid _002619_, full D _013688_
   eco1: 82 cells added
   eco1: chain lengths after 788 789 789 789 798 799 789 789 788 789 789 789 788 789 789 789 45
   eco route: 106 nets of the repair and 337 nets near its 82 cells to route; 72974 nets held (1529371 shapes)
   eco route: 0 violations left
   eco route: 72974 nets released, 0 with changed wires
   eco round 1: routed: setup 23.6 ps (0 failing), hold 5.3 ps (0 failing), slew 0 (closest 1.3% inside), load 0
   round 1: eco route: 4 nets of the repair and 44 nets near its 2 cells to route; 73374 nets held
   eco round 2: routed: setup 23.7 ps (0 failing), hold 5.2 ps (0 failing), slew 0 (closest 1.3% inside), load 0
   eco round 2: eco: 0 nets to route again
   (rounds 3 to 6 as round 2)

Round 1 added the same two buffers as in run eco1-1. Rounds 2 to 6 changed nothing, and rounds 3
to 6 only repeated round 2's check (design review row E4, 13 min 22 s here). The release's own
build had its three idle rounds as in run route-8.

Timing before and after
-----------------------

From the two ``signoff run`` reports of this run (func mode; shift and bist give the same or more):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO 1
   * - Setup, SS
     - +21.6 ps, ``wb_valid`` to ``u_wb_buffer.row_q[12]``
     - +23.7 ps, the same path
   * - Hold, FF
     - +5.4 ps, ``g_slot[4].data_q[174]`` to bank 2's low SRAM
     - +5.4 ps (5.38), ``wb_data[177]`` to ``stage_data_q[177]``
   * - Hold, SS and TT
     - +15.9 ps, +12.7 ps (``wb_data[201]`` to ``stage_data_q[201]``)
     - +15.5 ps, +12.0 ps, the same path
   * - ``core_clk`` insertion and skew, SS (``make clock-report``)
     - 308.8 ps, 64.6 ps, 12,628 sinks
     - 308.8 ps, 64.6 ps, 12,648 sinks
   * - ``core_clk`` insertion and skew, FF
     - 222.7 ps, 48.5 ps
     - 222.7 ps, 48.5 ps
   * - Power in the virus, SS
     - 173.26 mW
     - 173.29 mW

Run eco1-1's record gives the paths into the new registers, which this run does not change.

The ECO's figures from ``signoff run``:

.. code-block:: text

   figures: bench_sustained_sets_per_cycle=0.9313 bench_write_wait_max_cycles=19 bench_virus_idle_bank_cycles=0
            setup_slack_ns=0.023704 hold_slack_ns=0.00538 power_mw=173.29 cell_area_um2=10142
   PASS  frozen       7 of 7 items passed
   PASS  goals        9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed

Own checks
----------

.. code-block:: text

   release 1.0: scan shift PASS: 17 chains, 12665 flops, 3000 shift cycles
   ECO 1:       scan shift PASS: 17 chains, 12685 flops, 3000 shift cycles
   ECO 1:       XCHECK aged write: 22 stream requests, 0 of 17 edges after the write without one
   ECO 1:       XCHECK PASS (ECO netlist, with an aged head at a core reset)
   both:        PASS floorplan targets met, PASS cell and outline targets met, VIEW CHECK PASS,
                bist netlist PASS

IR drop
-------

8.57 mV VDD (1.36%) at ``u_bank2.u_sram_hi`` and 9.25 mV VSS (1.47%) at ``u_bank1.u_sram_hi``,
the same on both databases.

.. image:: eco1-1-vdd.png
   :width: 45%

.. image:: eco1-1-vss.png
   :width: 45%

Layout
------

The ECO's database with the region of the new cells outlined, and that region with each new cell
outlined:

.. image:: eco1-1.png
   :width: 45%

.. image:: eco1-1-cells.png
   :width: 45%

The release run
---------------

``signoff run signoff/vesoul_rf_eco1.toml --release -j 12`` at commit ab0d41c in the working
checkout, on this run's databases, judged the committed views and the figures:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS vesoul_rf-eco1: 31 passed; not applicable: antenna, levels, faults

It ran from 06:43 to 07:32 UTC (49 min), partly beside ``make eco1-mutant-proof`` (run
mutants-eco1-1). Nothing was open: ``signoff/pending`` is empty.

Not done in this run
--------------------

- ``signoff run --release`` was not repeated on the release 1.0 configuration. Run release-1 made
  it at 42dc8a1 on run route-8's database; this run rebuilt that database with the same figures,
  and its ``signoff run`` passed with ``rebuilt`` 4 of 4.
- The idle ECO rounds (row E4) stay, since ``flow/eco_rounds.sh`` is a released script.
