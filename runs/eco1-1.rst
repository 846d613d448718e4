ECO 1, the write age limit, on a rebuilt release 1.0 database: eco1-1
=======================================================================

Run eco1-1 is the first layout of ECO 1 (release 1.1). It was made in stages in one build folder,
not as one ``make signoff``:

1. Release 1.0 rebuilt from an empty build folder at commit 2cefd20, whose flow and RTL are those of
   commit ffa647f (run route-8): ``make gds views THREADS=12 ECO=repair`` and ``make handoff
   THREADS=12``, 21:26 to 23:27 UTC on 2026-12-22 (2 h 01 min). Its figures repeat run route-8's
   (setup +21.6 ps, hold +5.4 ps, the same six ECO rounds), and ``signoff run
   signoff/vesoul_rf.toml -j 6`` on it ended **SIGNOFF PASS** (30 passed, ``rebuilt`` 4 of 4 and
   ``record`` among them; not applicable: frozen, antenna, levels, faults). Its digest
   (``scripts/odb_digest.py``) is cells 3d3c57c4..., nets 10289457..., wires 9bb21215..., guides
   5911b2ff....
2. ECO 1 on that database at commits 4229301 to 85f8686, whose ECO scripts and patches are those
   of this record: ``make eco1-src eco1-synth``, ``make eco1-layout THREADS=12``, ``make
   eco1-handoff THREADS=12``, then ``signoff run signoff/vesoul_rf_eco1.toml -j 8`` and ``make
   eco1-signoff-own``, 23:29 on 2026-12-22 to 00:51 UTC on 2026-12-23.

A one-piece ``make signoff`` from an empty build folder, which builds both and judges both, has not
run yet. It is the next step (see the end).

Stage times
-----------

The ECO's flow took 38 minutes: the edit 1 min, its route 8 min 20 s (13.6 GB), six timing-ECO
rounds 27 min, the final database and views 4 min. The hand-off took 15 minutes and the own checks
19 minutes, 12 min 37 s of it the BIST simulation. The release's stages are in the same table.

.. include:: eco1-1-times.rst

The netlist edit
----------------

``flow/eco1_edit.tcl`` finds every cut point by query and prints it:

.. code-block:: text

   eco1: chain lengths before 788 789 789 789 788 789 789 789 788 789 789 789 788 789 789 789 45
   eco1: bank 0: write enable terms _046847_, reset net8955, head valid _003227_, full D _013074_
   eco1: bank 1: write enable terms _041254_ _046831_, reset net8955, head valid _003228_, full D _013073_
   eco1: bank 2: write enable terms _048163_, reset net8955, head valid _003229_, full D _013072_
   eco1: bank 3: write enable terms _036417_ _046853_, reset net8955, head valid _002619_, full D _013688_
   eco1: 82 cells added
   eco1: chain lengths after 788 789 789 789 798 799 789 789 788 789 789 789 788 789 789 789 45

In banks 0 and 2 the functional write enable (``bank_we``) is one net ahead of the BIST
multiplexer. In banks 1 and 3 synthesis folded it into the multiplexer's AND term, where its two
halves (take-write or merge, and merge or not partial) enter side by side, so one AND2 rebuilds it.
Each bank then has a NOR3 for the run condition, four AND2 and three XOR or XNOR gates for the
count, four gates for the aged flag, the OR2 in front of ``head_full_q``'s D and five scan flops:
21 cells in banks 0 and 2 and 22 in banks 1 and 3. A trial of the edit on the release's global
route database failed equivalence in banks 1 and 3 when it took the first net that held the
merge flop as the commit, which is how the folded term was found.

The 20 flops went into chains 4 and 5, the only chains with a flop within 15 um of the four
``head_full_q`` flops, ten each. Legalization with every other cell locked moved the new cells 2.0
um at most. The route of the 106 changed nets, with the 337 nets within 0.5 um of the new cells,
ended with no violation, and every one of the 72,974 held nets came back unchanged.

.. code-block:: text

   eco route: 106 nets of the repair and 337 nets near its 82 cells to route; 72974 nets held (1529371 shapes)
   eco route: 0 violations left
   eco round 1: routed: setup 23.6 ps (0 failing), hold 5.3 ps (0 failing), slew 0 (closest 1.3% inside), load 0
   eco round 1: eco: 4 nets to route again
   eco round 2: routed: setup 23.7 ps (0 failing), hold 5.2 ps (0 failing), slew 0 (closest 1.3% inside), load 0
   eco round 2: eco: 0 nets to route again
   (rounds 3 to 6 as round 2)
   eco: 6 rounds used; the last round's result was not extracted and checked again

Round 1 added one buffer (margin repair) and one hold buffer (``stage_data_q[206]``, 3.9 ps
against the 5 ps margin). Rounds 2 to 6 changed nothing, and the last log line is wrong for the
same reason as in run route-8 (design review row E4). The idle rounds cost 14 minutes here.

Timing before and after
-----------------------

From the sign-off runs of both databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (this rebuild)
     - ECO 1
   * - Setup, SS
     - +21.6 ps, ``wb_valid`` to ``u_wb_buffer.row_q[12]``
     - +23.7 ps, the same path
   * - Hold, FF
     - +5.4 ps, ``g_slot[4].data_q[174]`` to bank 2's low SRAM ``wd_in[174]``
     - +5.4 ps (5.38), ``wb_data[177]`` to ``stage_data_q[177]``
   * - Hold, SS and TT
     - +15.9 ps, +12.7 ps
     - +15.5 ps, +12.0 ps
   * - Closest slew, FF and SS
     - 315.8 ps, 304.3 ps (``g_slot[3]`` gate clone, ``SE``)
     - the same
   * - ``core_clk`` port skew, SS
     - 30.0 ps
     - 29.8 ps
   * - Setup into ``head_full_q``, ``age_q``, ``aged_q``, SS (flat timing of the func SDC)
     - +205.8 ps (``stage_mask_q[24]`` to ``head_full_q[0]``)
     - +142.7 ps, the same path, now through ``eco1_age0_urgent``
   * - Hold into them, FF (same)
     - +18.1 ps
     - +7.2 ps (``head_row_q[19]`` to ``age_q[13]``, a shift path)

The urgent flag's OR2 and the load of the NOR3 on the write enable cost 63 ps on the worst path
into ``head_full_q``, which still has 142.7 ps. The block's worst paths are the release's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vesoul_rf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL vesoul_rf-eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The ECO's only failure was ``record``: ``runs/signoff.csv`` had no row for ``vesoul_rf-eco1``.
Its views were not yet committed, so ``rebuilt`` had nothing to judge. Every other check passed,
among them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   figures: cells_added=84 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=454
            bench_write_wait_max_cycles=19 bench_sustained_sets_per_cycle=0.9313

The 84 added cells are the edit's 82 and the two buffers of ECO round 1. [frozen] found no change
to ports, pins, pin order, outline, placement or the clock tree outside the 20 new sinks that its
``except`` lists.

With release 1.1's views committed (commit 13ca455), ``signoff run signoff/vesoul_rf_eco1.toml
--record -j 12`` on the same database, 00:51 to 01:35 UTC, wrote the ECO's 20 rows of
``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 327 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vesoul_rf-eco1: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/vesoul_rf_eco1.toml --release -j 12`` at commit 5e871b8, with the ECO's rows
of ``runs/signoff.csv`` committed, then judged the same database against the release bars:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS vesoul_rf-eco1: 31 passed; not applicable: antenna, levels, faults

Own checks
----------

Every own check passed on the ECO's database (``make eco1-signoff-own``):

.. code-block:: text

   PASS core_clk within 350.0 ps insertion and 80.0 ps skew at ss   (final: 308.8 ps, 64.6 ps, 12,648 sinks)
   PASS core_clk within 350.0 ps insertion and 80.0 ps skew at ff   (final: 222.7 ps, 48.5 ps)
   chain  4  measured  798 flops, non-inverting  traced  798 flops, non-inverting  PASS
   chain  5  measured  799 flops, inverting      traced  799 flops, inverting      PASS
   XCHECK PASS                      (ECO netlist, with an aged head at a core reset)
   PASS  floorplan targets met      (--chain-spread 11)
   PASS  cell and outline targets met
   VIEW CHECK PASS
   bist netlist PASS

IR drop
-------

The drop is the release's: 8.57 mV VDD (1.36%) at ``u_bank2.u_sram_hi`` and 9.25 mV VSS (1.47%) at
``u_bank1.u_sram_hi``, at 173.3 mW. The new cells draw too little to move a hot spot.

.. image:: eco1-1-vdd.png
   :width: 45%

.. image:: eco1-1-vss.png
   :width: 45%

.. include:: eco1-1-ir.rst

Layout
------

The block with the region of the new cells outlined, and that region (23 x 23 um) with each new
cell outlined:

.. image:: eco1-1.png
   :width: 45%

.. image:: eco1-1-cells.png
   :width: 45%

Not done in this run
--------------------

- The one-piece ``make signoff`` from an empty build folder at one commit, which is what signs
  release 1.1 off, has not run. The stages above were run by hand in one build folder, with the
  ECO restarted once at 12 threads after a start at 8.
- The ECO's idle rounds (row E4) stay, since ``flow/eco_rounds.sh`` is a released script.
