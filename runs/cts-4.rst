Early SRAM clocks and the hold repair at the tree stage: cts-4
================================================================

Release 1.2 must carry at most half of release 1.1's 5,248 hold cells (run hold-1). This run
compared clock schedules and hold repairs at the tree stage, before any route, and chose the one
that the flow now uses. Every figure is the placement estimate of one tree-stage database, from
``scripts/hold_cells.py`` (cells by the class of the pins they drive), ``scripts/clock_report.tcl``
and a timing session per corner. Nothing here was routed or extracted.

Two placements were used. Schedules S0 to S4 ran on release 1.0's placed database (run eco1-2's
``4_place.odb``) at 4 threads, with a scratch classification of the hold cells. The repairs ran on
the placement of the folded release 1.1 RTL at 4 threads, and the chosen flow ran again at 12
threads from a floorplan with release 1.1's outline (below), which gave 1,283 hold cells against
1,297.

Where the SRAMs and collectors were late
----------------------------------------

In the released tree the level-two buffers come out at 185 to 187 ps at SS, and the level-three
halves then take 29 to 47 ps in the cell and 17 to 33 ps in the wire. A BUFx12 half with 11 to 16
loads took 43 to 47 ps, against 31 to 34 ps with one, and the latest sinks (collector registers)
sit behind the two slowest halves. Each SRAM clock then passes a last-level buffer and its own
BUFx12, so the SRAM pins arrived at 306 to 338 ps at SS, among the latest sinks, while the
registers that launch into them averaged 316 ps. At FF the SRAMs were 5.9 ps behind their
launchers, and the hold repair put 896 cells on SRAM inputs.

Schedules on release 1.0's placement
------------------------------------

.. list-table::
   :header-rows: 1

   * - Schedule
     - Hold cells (SRAM / scan / port / other)
     - Insertion, skew SS (ps)
     - SRAM pins FF (ps)
     - Offset FF (ps)
     - SRAM write-data setup SS (ps)
   * - S0, released tree
     - 4,735 (896 / 2,472 / 1,359 / 8)
     - 345.1, 70.4
     - 218.8 to 242.3
     - -5.9
     - 90.1
   * - S1, SRAM buffer on the level-three half
     - 3,981 (19 / 2,581 / 1,373 / 8)
     - 345.5, 70.8
     - 209.8 to 228.0
     - +9.0
     - 76.5
   * - S4, SRAM pin on the last-level buffer
     - 3,954 (36 / 2,565 / 1,345 / 8)
     - 345.1, 70.4
     - 204.8 to 228.9
     - +8.4
     - 68.7
   * - S2a, halves with more than eight loads as BUFx16f
     - 4,472 (695 / 2,464 / 1,309 / 4)
     - 327.0, 52.1
     - 220.6 to 237.4
     - -5.9
     - 89.9
   * - S3, S2a and an SRAM driver at each level-three node
     - 3,949 (0 / 2,623 / 1,322 / 4)
     - 329.6, 56.9
     - 199.4 to 201.3
     - +23.5
     - 55.3

The offset is the mean FF arrival of the registers that launch into the SRAMs less the SRAM pins'
mean. S3 clocks all eight SRAMs within 2 ps of each other, one stage ahead of the registers, and
leaves 30.6 ps of FF hold on the worst write-data pin with no cell. A tap one level higher (the
level-two buffers' input) put the SRAMs at 219 to 223 ps at SS, a skew of 113 ps, outside the
window. The port registers stay within -31.0 to +8.3 ps of the registers' mean at SS in S3
(limit 47.2). S3 is the flow's tree (``flow/clock_tree.tcl``).

S3 removed every SRAM-input cell but left 3,949, because scan inputs and port registers hold most
of them. Release 1.1's own count agrees (run hold-1: 2,716 scan and 1,534 port against 988 SRAM).

The hold repair
---------------

On the folded RTL's placement, with S3 in every row:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold cells
     - Scan
     - Port
     - Area (um2)
   * - S0, BUFx2, 10 ps margin
     - 4,550
     - 2,495
     - 1,224
     - 331.7
   * - S3, BUFx2, 10 ps margin
     - 3,835
     - 2,642
     - 1,191
     - 279.6
   * - S3, HB4xp67, 10 ps margin
     - 2,807
     - 2,369
     - 436
     - 286.5
   * - S3, HB4xp67, 5 ps margin
     - 1,297
     - 960
     - 337
     - 132.4

The port cells sit mostly on ``u_wb_buffer.stage_data_q``, whose zero input delay counts from the
registers' mean arrival while the register itself is clocked about 20 ps later at FF; each needs
two or three BUFx2. The kit's ``HB4xp67`` gives 34 to 41 ps at FF against 13 to 19 ps for a
``BUFx2`` at 1.4 times the area, so one cell does. The flow keeps the platform's xp cells out of
every other repair, and 467 ``HB4xp67`` already routed clean in release 1.1.

At FF after the tree, 1,413 of the 12,685 scan inputs have between 5 and 10 ps of hold and 350
are below zero. The tree stage repaired to 10 ps although global route repairs again on better
parasitics and the ECO to the release's own margin, so 5 ps is used at both stages now. Moving
``stage_data_q`` earlier was not tried: it launches into every write slot, and an earlier launch
would move the hold cells there.

A size and Vt recovery (``repair_timing -recover_power 100``) was also tried at the tree stage,
before the hold repair. It took 181 um2 of standard cells off the tree stage (32,246 to 32,065 um2
with the macros) but left setup at -521.9 ps after global route, against -53.9 ps without it, and
-9.2 ps (6 endpoints) after that stage's repair, so it is not in the flow. The same recovery after
global route's setup repair took 117 um2 but left +9.7 ps of setup there, where the flow keeps 25
for the route.

The chosen flow
---------------

Release 1.1's RTL synthesizes to more cells than release 1.0's, and the floorplan sized the
outline from them, so the first placement came out 230.53 um wide, not 230.47. Release 1.2 keeps
release 1.1's LEF, so the floorplan now fixes the outline at release 1.0's 4,228 sites by 1,102
rows (46.0% utilization), and everything from the floorplan on was run again at 12 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - After global route and repair
   * - Hold cells (scan / port / other)
     - 1,283 (928 / 351 / 4)
     - 1,633 (1,093 / 529 / 11), all but 27 ``HB4xp67``
   * - ``core_clk`` insertion and skew, SS
     - 331.5, 59.0 ps
     -
   * - ``core_clk`` insertion and skew, FF
     - 238.1, 39.1 ps
     -
   * - SRAM clock pins, SS and FF
     - 272.5 to 275.7, 199.0 to 201.9 ps
     -
   * - Offset at FF (launchers 223.8 ps)
     - +23.3 ps
     -
   * - Worst setup at SRAM data, address, enables, SS
     - 100.1, 99.5, 179.6 ps
     -
   * - Port registers against the registers' mean, SS and FF
     - -30.9 to +7.4, -21.3 to +10.9 ps
     -
   * - Worst setup and hold
     - +0.6 ps SS, +4.6 ps FF
     - +24.9 ps, +3.5 ps
   * - Logic cells, spares apart (``scripts/check_cells.py``)
     - 66,307
     - 66,953
   * - Standard cells without taps, with the 836 spares (``scripts/hold_cells.py``)
     - 9,891.8 um2
     - 9,975.8 um2
   * - Spares
     - 76 groups, 836 cells, pitch 28.55 by 27.05 um
     - unchanged

The tree-stage clock report passes at both corners (``make clock-report`` on the tree database).
Release 1.1's tree stage read 345.1 ps and 70.4 ps of skew at SS.

Power of the tree
-----------------

The power-virus power was estimated on tree-stage and global-route databases with placement
parasitics, the virus run made again on each netlist as ``make power-groups`` does. The estimate
reads low against extraction: release 1.0's global-route database gives 172.9 mW against its
signed-off 173.2 mW.

.. list-table::
   :header-rows: 1

   * - Database, placement estimate
     - Clock tree and gates (mW)
     - Hold cells (mW)
     - Total as signed off (mW)
   * - Release 1.0, global route
     - 10.08
     - 0.50
     - 172.90
   * - Release 1.2 flow, global route
     - 10.10
     - 0.14
     - 172.77
   * - Release 1.2 flow, tree stage
     - 10.10
     - 0.07
     - 172.37
   * - The same with LVT clock-gate copies and leaf buffers, tree stage
     - 8.97
     - 0.07
     - 171.27

So the hold cells give back only 0.36 mW, and the new tree costs what it saves elsewhere. The
clock-gate copies and leaf buffers are SLVT, whose switching energy in the kit is about 45% above
LVT's (``BUFx2`` at SS: 0.219 against 0.151 in the internal power tables), and they switch every cycle. As LVT they take
1.13 mW off the tree for 7.9 ps more insertion and skew at SS (339.4 and 66.9 ps, against 331.5
and 59.0), and the hold repair adds 113 cells (1,396). The trunk, the H-tree and the SRAM buffers
stay SLVT. This is the next change of the flow, and it has not been routed.

What was not checked
--------------------

No schedule was routed, extracted or judged by sign-off. The offset, skews and setup figures are
placement estimates, which in run route-8 read 10 to 12% longer than extraction, by different
amounts on different branches. Hold on the paths out of the SRAMs was counted (no cell) but not
read path by path. The shift and BIST modes were not timed apart. The standard-cell area after
global route leaves 24 um2 below the release's 10,000 um2 goal before routing and the ECO, so a
size and Vt recovery is still to be judged, and the power of the new tree and hold cells has not
been measured.
