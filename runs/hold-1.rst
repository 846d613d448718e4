Hold cells and power-virus power of release 1.1: hold-1
=======================================================

This run counts the hold-fixing cells of release 1.1 by the class of the pins they drive, and
splits its power-virus power at SS by group of cells. The goals of release 1.2 are set against
these figures. Both were taken on the final database of ECO 1 from run eco1-2 (release 1.1,
commit ab0d41c), with the SPEF and netlist from the same results folder, by ``make hold-count``
and ``make power-groups`` at 4 threads. Nothing in the database was changed.

Release 1.1 places 70,710 cells (sign-off's ``placed_cells``) in 10,142.3 um2 of standard-cell
area (``cell_area_um2``, without taps and fill). Its 5,248 hold cells are 7.4% of those cells, and
their 396.2 um2 are 3.9% of that area.

Where the hold cells come from
------------------------------

The hold repair names its buffers ``hold<N>`` at every stage of the flow. We looked for hold fixes
under other names and found none. The repair's own lines in the stage logs of run eco1-2 add up to
exactly the 5,248 cells named ``hold<N>`` in the final database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers inserted (RSZ-0032)
   * - Clock tree (``5_cts``)
     - 4,735
   * - Global route (``6_1_grt``)
     - 505
   * - Release 1.0's timing ECO, rounds 1 and 2
     - 5 and 2
   * - ECO 1's timing ECO, round 1
     - 1
   * - Total
     - 5,248

No delay cell (``HB*``) carries another name, and ECO 1's netlist edit added 82 cells of logic and
flops and no hold fix. The other buffers come from slew, load and setup repair (``place``,
``wire``, ``load_slew``, ``rebuffer``, ``clone``), from port buffering (``input``, ``output``) and
from the clock trees. 477 of them lie behind hold cells, and 361 of these are input port buffers:
the repair put its cells between the port and the port's buffer.

Hold cells by class
-------------------

``scripts/hold_cells.py`` follows each hold cell forward through buffers to the pins it finally
drives. Where a chain ends at logic, the logic is followed on to the register or SRAM pin that it
feeds. That applies to 1,054 cells, among them all 933 of the macro write-data class, because the
write data passes the merge and BIST multiplexers after its hold cells. The end pins give the
class:

- macro write data: ``wd_in`` of an SRAM;
- macro address and enables: ``addr_in``, ``ce_in`` and ``we_in``;
- scan inputs: ``SI`` of a flop. Every flop of the block is an ``SDFHx1`` or ``SDFHx2`` mux-scan
  flop, whose ``SI`` is the scan path's input;
- port registers: ``D`` of a flop whose input logic reaches an input port, that is the first
  register behind an input. ``core_clk``, ``apb_clk``, ``test_mode`` and ``scan_en`` do not count,
  because the functional mode, where the port budgets apply, holds the two test pins. 1,280 of
  the 12,685 flops are port registers by this rule;
- other: ``D`` of any other flop, ``SE`` of a flop, the enables of a clock gate, an output port.

A pin that fits none of these stops the count with exit 2, as does a delay cell under another
name. A cell whose chain reaches several classes counts once, in the first of the order above, so
the two macro classes hold every cell that a change of the SRAM clocks could reach. The end pins
are the distinct pins of each class that any hold cell reaches.

.. code-block:: text

   class                         cells  area (um2)  end pins
   macro write data                933        70.3       381
   macro address and enables        55         4.4        60
   port registers                 1534       115.7       721
   scan inputs                    2716       205.0      2414
   other                            10         0.8        61
   total                          5248       396.2

   cells: BUFx2 R 4781, HB4xp67 R 467
   macro write data, by end: u_bank1.u_sram_lo.u_macro 520, u_bank0.u_sram_lo.u_macro 306,
       u_bank2.u_sram_lo.u_macro 72, u_bank2.u_sram_hi.u_macro 27, u_bank1.u_sram_hi.u_macro 8
   port registers, by end: u_wb_buffer.stage_data_q[] 1326, u_wb_buffer.stage_mask_q[] 139,
       u_arbiter.set_info[] 66, u_apb_regs.response_start 3, u_apb_regs.response_error 2
   scan inputs, by end: u_wb_buffer.g_slot[].data_q[] 779, u_collector_hi.g_operand[].value[] 700,
       u_collector_lo.g_operand[].value[] 535, u_arbiter.set_info[] 129, u_wb_buffer.stage_data_q[] 74
   shared: 119 hold cells reach macro write data and scan inputs, counted in the first
   shared: 14 hold cells reach macro address and enables and scan inputs, counted in the first
   shared: 1 hold cell reaches scan inputs and other, counted in the first
   shared: 1 hold cell reaches macro address and enables and other, counted in the first
   shared: 1 hold cell reaches macro address and enables and port registers and other, counted in the first
   hold cells: 5248

The count does not bear out the estimate of two to five cells on each of the 2,128 SRAM inputs
(specification, Cells and area). Only 381 of the 2,048 write-data pins have hold cells, with
933 cells in all, and nearly all of them sit in front of three low SRAMs: bank 1's (520 cells),
bank 0's (306) and bank 2's (72). The address and enables take 55 cells on 60 pins. The largest
class is the scan inputs, 2,716 cells (52%), mostly on the scan paths between the write-queue
slots (779) and between the collector operand registers (1,235). The port registers take 1,534,
nearly all in front of the write-data staging register ``u_wb_buffer.stage_data_q`` behind
``wb_data`` (1,326) and its mask register (139). 133 of the cells counted at the SRAM inputs also
feed a scan input, so they may stay when the SRAM clocks move.

Power by group
--------------

Sign-off takes the power-virus power from its own run of the bench's ``+test=virus`` on the final
netlist, counting every net's transitions between the run's figures ``virus_start_ns`` (228.920)
and ``virus_end_ns`` (3049.592), and computes it at SS. The bench writes no activity file, so
``make power-groups`` makes that run again with the project's bench (``scripts/power_virus.sh``).
Verilator stops with an internal error in V3Localize when the bench is built for tracing, since its
clock processes are forked, so the run is made in two parts. The bench first runs on the netlist
with every change at the block's ports recorded (``tests/power/power_record.sv``). The record is
then replayed into the netlist alone, which is traced over the window as a VCD
(``tests/power/power_replay.sv``). The replay compares the outputs with the record at every time
step and stops on a difference.

.. code-block:: text

   FIGURE virus_start_ns 228.920
   FIGURE virus_end_ns 3049.592
   BENCH PASS
   power replay: 13808 lines, 10800 steps compared, 0 with other outputs
   trace 1.1G, 505 s
   power virus PASS
   pins with simulated activity: 254890 of 254890

``scripts/power_groups.tcl`` reads the database, the SPEF, the SS libraries and the activity, and
sets the ports' drivers and loads as the constraints give them (BUFx4, 4 fF). Each SRAM counts
with its Liberty power (the model's clock-pin energy, its read-data nets and its leakage, about
3.5 mW) plus the 12 mW of the limits' ``power.macro_mw``, which is how sign-off applies the
estimate. Before the split, the script was run on sign-off's own activity file from run eco1-2 and
gave 173.289 mW, equal to sign-off's 173.289 mW (``power_mw``), with 9.708 mW in the clock network
and 16.026 mW in the registers, equal to its ``clock_power_mw`` and ``sequential_power_mw``. The
activity of our own run gives the same total:

.. list-table:: Power-virus power at SS, release 1.1 (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock trees and clock gates, with the clock nets
     - 1,625
     - 5.283
     - 4.048
     - 0.377
     - 9.708
   * - Registers
     - 12,685
     - 12.495
     - 3.201
     - 0.331
     - 16.027
   * - Hold cells
     - 5,248
     - 0.278
     - 0.220
     - 0.008
     - 0.505
   * - Port buffers
     - 2,067
     - 0.796
     - 1.527
     - 0.016
     - 2.338
   * - Other logic
     - 49,085
     - 6.277
     - 14.031
     - 0.199
     - 20.506
   * - SRAMs, Liberty
     - 8
     - 22.833
     - 4.340
     - 1.031
     - 28.205
   * - Total of ``report_power``
     -
     - 47.960
     - 27.366
     - 1.963
     - 77.289
   * - SRAMs, 12 mW each
     - 8
     -
     -
     -
     - 96.000
   * - Power as signed off
     -
     -
     -
     -
     - 173.289

A net's switching power belongs to the cell that drives it, so the clock group holds the clock
nets and the hold group the nets that the hold cells drive. The clock group is every buffer,
inverter and clock gate that ``core_clk`` or ``apb_clk`` reaches through buffers, inverters and
the gates' clock pins. The port buffers are the ``input<N>`` and ``output<N>`` cells of port
buffering. The SRAMs take 124.205 mW together, sign-off's ``macro_power_mw``.

The hold cells draw 0.505 mW with their nets, 0.3% of the total. Half of them stand for about
0.25 mW, which is far short of the 1.3 mW between release 1.1 (173.3 mW) and the power goal of
172.0 mW, so that goal needs savings in the other groups.

Commands
--------

The scripts ran in a clone at commit 8caae31, before release 1.1 was folded into the main source,
so ``POWER_BENCH`` named release 1.1's bench in the patched copy that ``make eco1-src`` made. That
bench is the one that ``tb/`` holds from commit 417c09b, which the target takes by default from
``design.json``. The workload, the names of the window's figures and the 12 mW come from
``signoff/vesoul_rf.limits.toml``, and the clock period from ``design.json``.

.. code-block:: text

   make hold-count HOLD_DB=<run eco1-2>/build/eco1/flow/results/final.odb
   make hold-count HOLD_DB=<run eco1-2>/build/eco1/flow/results/final.odb HOLD_MAX=2624
   make eco1-src
   make power-groups POWER_RESULTS=<run eco1-2>/build/eco1/flow/results \
       POWER_BENCH=build/eco1/src/tb/vesoul_rf_tb.sv THREADS=4
   POWER_DB=<results>/final.odb POWER_SPEF=<results>/vesoul_rf.spef \
       POWER_ACTIVITY=<sign-off folder>/activity/activity.tcl POWER_FROM_NS=228.92 \
       POWER_TO_NS=3049.592 POWER_MACRO_MW=12 openroad -no_init -exit -threads 4 scripts/power_groups.tcl

The SPEF of the flow and the one that sign-off extracts for itself give the same power.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - ``make hold-count``
     - 9 s
     - 1.1 GB
   * - ``make power-groups``, three runs
     - 9 min 6 s, 10 min 49 s, 9 min 2 s
     - 3.2 GB
   * - of which the bench's build
     - 108 to 121 s
     -
   * - of which the replay's build
     - 304 to 370 s
     -
   * - of which the power session
     - about 2 min
     -
   * - ``power_groups.tcl`` on sign-off's activity file
     - 63 s
     -

The trace takes 1.1 GB in ``build/power``.

Checks seen to fail
-------------------

- ``make hold-count HOLD_MAX=2624`` (half the count) prints ``FAIL  5248 hold cells, more than
  2624``, and the script exits 1.
- A copy of the database with the output of ``hold12218`` disconnected stops the count with
  ``unclassified  hold12218: hold12218/Y drives nothing`` and exit 2. A missing database also
  gives exit 2.
- The replay of a record in which one output bit (``test_bist_fail`` at 1500 ns) was inverted
  stops with ``power replay: the netlist does not repeat the recorded run``.
- ``power_groups.tcl`` with a window that starts at 230 ns stops before it reads the design, with
  ``the trace spans 228.921 to 3049.593 ns, not the window 230.000 to 3049.592 ns``.
- With the SRAM's Liberty read as the kit gives it, 6,144 pins behind the read data lose their
  simulated activity and the script stops (``6144 pins have no simulated activity``).

Not checked
-----------

- The classes come from the netlist's structure. Which corner and mode each hold cell's path
  binds at was not examined, and the port registers are those of the structural rule above, not
  the timed list of sign-off's port-skew check.
- Power was computed at SS only, from a simulation without cell delays, so glitch power is left
  out, as in sign-off. The SRAM power is the 12 mW estimate plus what its Liberty gives, so the
  total is an estimate.
- The trace starts 1 ps after the window's first edge and ends 1 ps after its last, so the
  changes at the first edge are left out and those at the last are counted, as sign-off counts
  them.
- Release 1.0's database was not counted, the hold cells' power was not split by class, and the
  table of runs was not updated.
