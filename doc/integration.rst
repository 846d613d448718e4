Vesoul-RF integration notes
===========================

Vesoul-RF is delivered as one flat hard block, ``vesoul_rf``, placed once in each of the GPU's ten
shader cores between the warp scheduler (west), the execution lanes (east) and the writeback arbiter
(north). The die is 228.0 x 295.1 um in the plan, a 224.0 x 291.1 um core with a 2 um margin, and
is fixed when the RTL is frozen. The port behaviour is in the interface description (Vesoul-RF
interface) and the design in the specification (Vesoul-RF specification). These notes cover what the shader core and the chip must provide.

Until sign-off passes, the figures here are those of the plan. Measured figures appear in the
repository's table of targets and results as the runs land.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Notes
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - ``func``, ``bist``
     - Insertion delay at most 350 ps and skew at most 80 ps inside the block, over every sink
       including the macros
   * - ``apb_clk``
     - 5 ns (200 MHz)
     - ``func``, ``bist``
     - Asynchronous to ``core_clk``
   * - both
     - 10 ns (100 MHz)
     - ``shift``
     - Each from its own pin

Both clocks enter on the south edge, ``core_clk`` at its middle. Neither is divided or generated
inside the block, and every port is timed to the clock it enters with. The setup uncertainty is
28 ps and the hold uncertainty 8 ps in every mode. The scheduler and the lanes are clocked to
match the block's insertion delay, which the timing model carries, so the chip should balance its
own tree to the block's ``core_clk`` pin with that latency in mind.


Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted and released at any time,
asynchronously. Each passes two flops in its own domain inside the block, and every flop is then
reset synchronously. The chip must therefore keep the clock of a domain running while its reset is
low, for at least the time given in the interface description. The two resets need no order
between them. Either can be pulsed alone. A core reset leaves the APB registers and the register
file contents alone, apart from rows with a write in flight, and an APB reset leaves the core and its traffic alone. The outcome of each
reset in mid-traffic is given in the interface description.

The scheduler and the writeback arbiter need no reset handshake. ``req_ready`` and ``wb_ready`` are
low while the block's logic is in reset, so no transfer is lost, and sets owed for requests accepted
before a core reset are never delivered. The scheduler should drop its own record of them when it
resets the core.


Port timing
-----------

Every port is budgeted against a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load, in every mode. The
minimum delay of every budget below is 0.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - First or last register
   * - ``req_*``, including ``req_ready``
     - ``core_clk``
     - 425 ps
     - 425 ps
     - request queue, ready register
   * - ``wb_*``, including ``wb_ready``
     - ``core_clk``
     - 472 ps
     - 472 ps
     - write queues (no input register), ready register
   * - ``opnd_*``
     - ``core_clk``
     - 
     - 377 ps
     - output registers in the east band
   * - ``apb_p*``
     - ``apb_clk``
     - 2.5 ns
     - 2.5 ns
     - APB registers in the south band

These budgets hold in ``func`` and ``bist``. ``core_rst_n``, ``apb_rst_n`` and ``test_bist_start``
enter two-flop synchronizers and need only be free of glitches. ``test_mode`` and ``scan_en`` are
static within a mode and are set by case analysis. ``test_bist_done`` and ``test_bist_fail`` come
from ``core_clk`` registers and are read by the tester after the run. ``scan_in`` and ``scan_out``
are timed against the 10 ns shift clock of their chain.

The writeback input is the tightest port path of the block (472 ps outside, about 250 ps inside,
193 ps of margin in the plan), because the write queues take ``wb_*`` directly to keep every write
visible to the next cycle's reads. Every ``wb_*`` pin ends at a plain flop input (the queue rows and
slot select, ``wb_ready`` and a staging register for the data and mask) and none at a clock gate
enable, so the margin is counted from the mean clock arrival at the registers. The writeback arbiter
must meet its 472 ps in full.


Pin edges
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position
   * - West
     - ``req_*``
     - 72
     - at the height of the center channel, core y 125 to 166 um
   * - North
     - ``wb_*``
     - 556
     - core x 0 to 181 um
   * - East
     - ``opnd_*``
     - 1,561
     - lanes 0 to 7 in the south half, lanes 8 to 15 in the north half, full height
   * - South
     - APB, clocks, resets, test
     - 124
     - ``core_clk`` at the middle, APB and test pins beside it

The operand bus is the widest connection (1,536 data bits on one edge at about 0.19 um per pin). The
lanes should be placed so that their own lane order matches, lane 0 at the south end, to avoid a
turn of the bus outside the block.


Scan and BIST
-------------

Scan is full scan with 17 chains. ``scan_in[15:0]`` and ``scan_out[15:0]`` are 16 balanced chains of
``core_clk`` flops, 788 or 789 flops each in run place-4, and bit 16 is the ``apb_clk`` chain of 45 flops. Shift
runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at 10 ns, and a full load takes about
7.9 us. Every clock gate is transparent during shift through its test enable, which is ``scan_en``.
In the RTL ``scan_out`` is tied low, and the chains exist only in the delivered netlist, where they are
stitched after placement.

The memory BIST tests all eight macros with March C- in about 2,600 ``core_clk`` cycles. It can be run
in two ways:

* from software, by writing 1 to ``BIST_CTRL.START`` and polling ``BIST_STATUS`` until ``BUSY`` is 0,
  then reading ``DONE``, ``FAIL`` and ``FAIL_MACRO``;
* from the tester, in the ``bist`` mode (``test_mode`` 1, ``scan_en`` 0, ``core_clk`` at speed), by
  raising ``test_bist_start`` for the time given in the interface description, then waiting for
  ``test_bist_done`` and reading ``test_bist_fail``. The pin must fall before the next start.

A run destroys the register file contents, and the block accepts no traffic until it ends. The
scheduler must therefore be idle, or at least tolerate ``req_ready`` and ``wb_ready`` staying low for
about 2.5 us. A memory BIST simulation on the final netlist is part of the hand-off.


Power grid and bumps
--------------------

The block carries its own grid from the M1 and M2 rails up to M9. M8 and M9 are supply only, with
straps of 1.8 um, a VDD and VSS pair every 6 um. The bumps sit on a 50 um grid with a site at the
center of the die, VDD where the column and row numbers add to an even number and VSS elsewhere, which
gives five columns by five rows over the block, 13 VDD bumps and 12 VSS bumps. The chip places its
VDD and VSS bumps on these sites and lands them on the block's M9. The specification lists the
sites.

.. list-table::
   :header-rows: 1

   * - Figure at SS, 0.63 V, 100 C
     - Plan estimate
   * - Power on the power virus
     - 141 to 146 mW (96 mW of it in the macros at 12 mW each)
   * - Supply current
     - about 230 mA, about 287 mA at 1.25 times
   * - Current per bump at 1.25 times
     - about 22 mA (VDD) and 24 mA (VSS)
   * - Static drop per rail at the virus power
     - about 2.0%, against 2.4% held at sign-off

The block's static IR drop limit is 3% per rail at 1.25 times the power-virus power, measured from
the bump landing on M9 down to the cells and macro pins. Drops of the levels above, the bumps, the
package and the board, add to it, so the chip's own share must be budgeted on top. The analysis is
static only. Fast droop from load steps is outside the block and is handled by the chip, for example
by the adaptive clocking described in A Graphics Execution Core in 22nm CMOS Featuring Adaptive
Clocking, Selective Boosting and State-Retentive Sleep (the section on droop mitigation).

The abstract obstructs M1 to M9 over the whole block, so no chip signal crosses it.


Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - final layout, macros referenced by name
   * - LEF
     - abstract with pins on their edges and M1 to M9 obstructed
   * - Liberty
     - timing model of the block at SS and FF for each mode, with the ``core_clk`` insertion delay
   * - Verilog netlist
     - final netlist with scan stitched and the SRAMs as ``fakeram7_256x256`` instances
   * - SPEF
     - parasitics of the final routing
   * - SDC
     - one constraint file per mode (``func``, ``shift``, ``bist``)
   * - IR map
     - static drop per rail on the power virus at SS
   * - BIST simulation
     - March C- on the final netlist, started from the test port

``make`` builds these views from the routed database. Figures that depend on the SRAMs rest on
their abstract and single typical model, so the macro timing and power are estimates.
