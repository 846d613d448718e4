The closure's one-piece sign-off: route-8
=========================================

Run route-8 is ``make signoff`` at commit ffa647f, in a fresh clone with an empty build folder, at
12 threads (``make signoff THREADS=12 ECO=repair SIGNOFF_ARGS="-j 12 --record"``). No commit was
pulled in while it ran. It started at 14:16 and ended at 16:44 UTC on 2026-12-22 (2 h 27 min,
peak 39.9 GB in detailed route), with every step passed and **SIGNOFF PASS**. It is the database
of the hand-off views under ``views/`` and of the README's table. A first start of the same
command at the same commit, on an earlier machine, was lost with that machine before it ended and
left no record.

Stage times
-----------

This machine ran the flow 2.3 to 3.2 times as fast as the one of runs route-5 to route-7 (global
placement 5 min 39 s against 13 min 12 s, detailed route 40 min 31 s against 2 h 9 min). The
figures of global and detailed route repeat run route-7's, as they should at the same thread
count: no overflow, -37.8 ps before and +23.3 ps after repair, and detailed route clean after 7
passes (21,825, 2,515, 1,430, 19, 7, 7, 0 violations). The ECO's first three rounds also repeat
route-7's figures.

.. include:: route-8-times.rst

The ECO
-------

.. code-block:: text

   eco round 1: routed: setup -24.2 ps (2 failing), hold -7.1 ps (2 failing), slew 24 (closest -26.5% inside), load 0
   round 1: eco route: 28 nets of the repair and 296 nets near its 14 cells to route; 73010 nets held
   eco round 2: routed: setup 21.6 ps (0 failing), hold 4.0 ps (0 failing), slew 10 (closest -2.7% inside), load 0
   round 2: eco route: 6 nets of the repair and 69 nets near its 3 cells to route; 73262 nets held
   eco round 3: routed: setup 21.6 ps (0 failing), hold 5.4 ps (0 failing), slew 2 (closest -0.2% inside), load 0
   round 3: eco route: 2 nets of the repair and 38 nets near its 1 cells to route; 73298 nets held
   eco round 4: routed: setup 21.6 ps (0 failing), hold 5.4 ps (0 failing), slew 0 (closest 1.3% inside), load 0
   eco round 4: eco: 0 nets to route again
   eco round 5: (as round 4)
   eco round 6: (as round 4)
   eco: 6 rounds used; the last round's result was not extracted and checked again

The ECO converged in round 4: after three routed repairs, round 4 found no failing endpoint and no
pin over a limit. Each router pass of the ECO ended with no violation. Two faults show in the log:

- Rounds 4 to 6 ran although round 4 changed nothing. Every pin was inside its limits, but one was
  only 1.3% inside, under the ECO's 5% margin, so ``flow/eco.tcl`` tried the margin repair, which
  changed no cell, and wrote a nets list holding one empty line. ``flow/eco_rounds.sh`` stops only
  on an empty file, so it went on to the next round. The three idle rounds cost 9 minutes, and the
  last line of the log is wrong for this run: rounds 5 and 6 did check the result, and found it
  unchanged. The fix (stop when a round changes no cell) is a flow change, so it waits for the next
  one-piece run (design review row E4).
- The 5% slew margin was not reached on one pin. Sign-off reads the closest pin at 315.8 ps at FF
  and 304.3 ps at SS against 320 ps (the clone of write slot 3's clock gate, ``SE`` pin). The
  repair leaves a pin that it cannot improve, and no reroute follows the last round.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vesoul_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == summary
   sign-off met: every step passed

The own checks beside it all passed: ``core_clk`` insertion and skew on the extracted final
database (308.8 ps and 64.6 ps at SS, 222.7 ps and 48.5 ps at FF, against 350 and 80), shift
through all 17 scan chains (12,665 of 12,665 scan flops traced), the four-state reset check, the
floorplan and scan targets, the SLVT share (4.0%), utilization (48.1% with the macros) and outline
(230.47 x 299.70 um, aspect 1.3004), the view check at SS, TT and FF, and the memory BIST on the
routed netlist (run bist-2). ``rebuilt`` had no entry to judge, since the views were committed from
this run's build afterwards, and ``record`` wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Sign-off, final database
     - route-4 (b10a491)
     - route-8 (ffa647f)
   * - Setup, SS (ps)
     - +29.0
     - +21.6 (``wb_valid`` to ``u_wb_buffer.row_q[12]``)
   * - Hold, FF (ps)
     - +6.5
     - +5.4 (``u_wb_buffer.g_slot[4].data_q[174]`` to the ``wd_in[174]`` pin of bank 2's low SRAM)
   * - Hold, SS and TT (ps)
     - +8.8, +9.7
     - +15.9, +12.7 (``wb_data[201]`` to ``u_wb_buffer.stage_data_q[201]``)
   * - Closest slew (ps, limit 320)
     - 319.4 at SS
     - 304.3 at SS, 315.8 at FF
   * - ``core_clk`` port skew, SS (ps, limit 47.2)
     - -
     - 30.0
   * - IR drop, VDD
     - 11.7 mV (1.85%) at a clock buffer
     - 8.57 mV (1.36%) at bank 2's high SRAM
   * - IR drop, VSS
     - 11.1 mV (1.77%)
     - 9.25 mV (1.47%) at bank 1's high SRAM
   * - Logic cells
     - 71,694
     - 70,626
   * - Power in the virus, SS
     - 173.2 mW
     - 173.3 mW (124.2 mW of it the SRAMs' estimate)
   * - DRC, routing, LVS
     - clean
     - clean (DRC on the deck's sample of 144 of 720 windows)

Power-virus IR drop
-------------------

The maps are of the sign-off IR solution, labelled by ``scripts/ir_map.py`` with the drop at 1.25
times the virus power against 3%: 1.70% on VDD and 1.84% on VSS. Both rails now peak on SRAM pins
(8.57 mV and 9.25 mV), and no clock buffer is among the worst spots of either rail. At the spots of
run ir-3 on run route-4, which were H-tree buffers in channel B, the drop fell from 11.66 to 6.50 mV
on VDD and from 11.13 to 5.71 mV on VSS. The SRAMs' share rests on the 12 mW estimate for each
macro and its typical-only view, so the worst spots are estimates too.

.. image:: route-8-vdd.png
   :width: 45%

.. image:: route-8-vss.png
   :width: 45%

.. include:: route-8-ir.rst

What was not checked
--------------------

- DRC ran on the deck's sample of 144 of the die's 720 windows, as in every earlier run.
- The SRAMs have no layout in the GDS (taken as their LEF pins) and only a typical timing view.
- Run route-8 ran on a faster machine than runs route-5 to route-7, so its stage times do not
  compare with theirs.
