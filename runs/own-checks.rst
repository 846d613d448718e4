Own checks on bad inputs
========================

We keep five checks of our own for what the ``signoff`` command does not measure: the Vt mix,
utilization and outline (``scripts/check_cells.py``), the floorplan and scan targets
(``scripts/check_floorplan.py``), the insertion delay and skew of ``core_clk``
(``scripts/clock_report.tcl``), the scan shift simulation (``scripts/scan_shift.sh``) and the
four-state reset check (``make xcheck``). Each must fail once on an input that is bad on purpose.
The bad databases here are copies of the placed database of commit f67ea04, edited with a few
lines of odb Python in a scratch build folder and not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_cells.py``
     - every third LVT or RVT logic cell swapped to its SLVT twin
     - MISS, SLVT share 34.5%, exit 1
   * - ``check_cells.py``
     - die 10 um wider, core unchanged
     - MISS, aspect 1.2463, exit 1
   * - ``check_cells.py``
     - die turned a quarter
     - MISS, long side and aspect, exit 1
   * - ``check_cells.py``
     - missing file, truncated file
     - MISS ``no database``, exit 1; openroad aborts on the truncated file, exit 134
   * - ``check_cells.py``
     - release 1.2's tree database of run route-11 (66,420 logic cells, 836 spares) with the
       logic-cell bound lowered to 60,000 (``CHECK_CELLS_LOGIC_MAX=60000``)
     - MISS ``66420 logic cells, spares apart (at most 60000)``, exit 1; with the bound of 68,000
       the same database passes
   * - ``check_floorplan.py``
     - macro ``u_bank0.u_sram_lo.u_macro`` in R0, SI of chain 5's first flop disconnected
     - 10 MISS lines, exit 1
   * - ``clock_report.tcl``
     - placed database, no clock tree
     - FAIL insertion and skew, exit 1
   * - ``clock_report.tcl``
     - missing database
     - ``cannot load the design``, exit 2
   * - ``scan_shift.sh``
     - netlist with ``.SI(scan_in[5])`` of chain 5's first flop tied to 1'b0
     - recorded in run scan-1 and in the script's header
   * - tree check in ``flow/clock_tree.tcl``
     - one register taken off the clock before the tree is built
     - ``core_clk tree: 12627 sinks behind the tree, 12628 before it``, the stage stops (run cts-3)
   * - ``make xcheck``
     - ``rf_mbist.v`` without reset on ``test_bist_done`` and ``test_bist_fail``
     - 484 errors, recorded in ``mk/checks.mk`` and commit a8668ab

Cell mix, utilization and outline
---------------------------------

On the placed database itself the check passes. Taps and end caps count towards the cell area
but not towards the logic cells, and fill and decap cells count towards neither, so the share does
not move when fill is added. A copy with 1,133,528 filler cells gave the same lines.

.. code-block:: text

   ok    8 fakeram7_256x256 macros and 0 other blocks (expected 8 and none)
   ok    every logic cell is an ASAP7 LVT, RVT or SLVT cell
         61389 logic cells: LVT 16972, RVT 43381, SLVT 1036 (7188 taps and 0 fill or decap cells not counted)
   ok    SLVT share 1.7% of logic cells (at most 28%)
         core 67932 um2, macros 22344 um2, standard cells 9266 um2 with taps, without fill
         utilization 20.3% of the core less macros, 13.6% of the whole core, 46.5% with the macros
   ok    die is a rectangle
   ok    die 230.47 x 299.70 um, long side north to south
   ok    aspect 1.3004 (target 1.3 within 1%)
   PASS  cell and outline targets met

The bad copies were checked with
``openroad -python -no_init -exit scripts/check_cells.py COPY.odb``:

.. code-block:: text

   SLVT swap:     61389 logic cells: LVT 11291, RVT 28945, SLVT 21153 (7188 taps and 0 fill or decap cells not counted)
                  MISS  SLVT share 34.5% of logic cells (at most 28%)
                  FAIL  1 cell or outline target(s) missed
   wider die:     MISS  aspect 1.2463 (target 1.3 within 1%)
   turned die:    MISS  die 299.70 x 230.47 um, long side north to south
                  MISS  aspect 0.7690 (target 1.3 within 1%)
   missing file:  MISS  no database at place_missing.odb
   truncated:     what():  odb file place_truncated.odb is invalid: basic_ios::clear: iostream error: iostream error
                  Signal 6 received

Swapping every fourth cell instead gave 26.3%, which passes, so the bound sits between the two.

Release 1.2 added a bound on the logic cells, spares apart (68,000). It was seen to fail on run
route-11's tree database (``build/flow/5_cts.odb``, commit d3b9e2c) with the bound lowered, and to
pass with the bound as written:

.. code-block:: text

   CHECK_CELLS_LOGIC_MAX=60000 openroad -python -no_init -exit scripts/check_cells.py build/flow/5_cts.odb
         66420 logic cells: LVT 20237, RVT 44829, SLVT 1354 (7188 taps and 0 fill or decap cells not counted)
         836 spare cells in 76 groups: LVT 0, RVT 836, SLVT 0, other 0, 69 um2
   MISS  66420 logic cells, spares apart (at most 60000)
   FAIL  1 cell or outline target(s) missed                 (exit 1)

   openroad -python -no_init -exit scripts/check_cells.py build/flow/5_cts.odb
   ok    66420 logic cells, spares apart (at most 68000)
   PASS  cell and outline targets met                       (exit 0)

Floorplan and scan targets
--------------------------

``check_floorplan.py --require-scan`` was run as ``make check-floorplan`` runs it, with the
floorplan database and the bad placed copy. The macro was set to R0 at its old origin, which
also moves it out of its row.

.. code-block:: text

   MISS  u_bank0.u_sram_lo.u_macro orientation R0 (expected MY)
   MISS  u_bank0.u_sram_lo.u_macro pins face west (expected east)
   MISS  lo row spacing -11.25, 4.00, 22.00 um (channel A, gap, channel B: 22.0, 4.0, 22.0)
   ...
   MISS  placed: no cell within 2.0 um of u_bank0.u_sram_lo.u_macro (4487, e.g. place8917)
   MISS  chain 5: scan_in[5] through 0 flops to None
   MISS  chains hold 11876 of 12665 scan flops
   MISS  core_clk chains balanced (0 to 789 flops)
   FAIL  10 floorplan target(s) missed

The unchanged placed database passes in 14 s, and so does the database after the clock tree and
hold repair, on which ``check_cells.py`` also passes (69,981 logic cells, SLVT 2.8%, 47.7% with
the macros).

Clock report
------------

On the placed database the clock net has no tree, so every sink hangs on one unbuffered net.
The first run stopped in the loop over the sinks (``expected floating-point number but got
"early"``), because the loop variable ``times`` overwrote the list of sink times. With the loop
variable renamed to ``arrival``, as the script now has it, the report ran in 43 s at SS:

.. code-block:: text

   core_clk at ss: 12628 sinks, insertion 8762.9 ps (u_wb_buffer.g_slot[7].data_q[349]$_DFF_P_/CLK), earliest 131.1 ps (u_mbist.u_start_sync.capture[1]$_DFF_P_/CLK), skew 8631.8 ps
   core_clk SRAMs at ss: 4174.0 to 4826.6 ps
   FAIL core_clk insertion 8762.9 ps above 350.0 ps
   FAIL core_clk skew 8631.8 ps above 80.0 ps
   exit 1

With ``CLOCK_DB`` naming a missing file it printed ``clock report: cannot load the design:
ORD-0007`` and exited with 2.

Scan shift on a final database
------------------------------

The final database carries fill, which has no Liberty model, so the netlist that
``scan_shift.tcl`` writes from it does not build. On a copy of the placed database with fill the
run stopped at Verilator (``Cannot find file containing module: 'FILLER_ASAP7_75t_L'``). With
``SCAN_NETLIST`` naming a netlist written with ``-remove_cells {FILLER* TAPCELL*}``, as
``flow/final.tcl`` writes ``vesoul_rf.v``, all 17 chains shifted and 12,665 of 12,665 flops were
traced, in 114 s. ``make signoff`` passes the final ``vesoul_rf.v`` this way.

Not run: ``make signoff`` end to end, and ``check_cells.py``, ``check_floorplan.py`` and the clock
report on a routed or final database, since none had been built.
