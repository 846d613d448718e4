# Vesoul-RF

Vesoul-RF is the unified register file and operand network of one shader core. It holds 16 warps
of 64 registers, each 16 lanes of 32 bits, in four banks of two 256x256 SRAMs. Every cycle it can
accept one request for three source registers from the warp scheduler (west edge), read them from
the banks, collect them, apply the FP16 swizzle and the lane mask, and hand a 1,536-bit operand set
to the execution lanes (east edge). Results come back from the writeback arbiter (north edge). APB3
registers, memory BIST, scan and the clocks enter on the south edge. The block is implemented flat
in ASAP7 at 1.06 GHz (943 ps).

## Targets and results

Figures come from the runs named, on the commit given. Nothing is signed off. The design has been
routed to GDS once (run route-2) and `signoff run` has run whole on it, in every mode and corner,
with the verdict SIGNOFF FAIL (23 checks passed; routing, DRC, LVS, slack and electrical failed).
Every failing item now stands in `signoff/pending` with its figure (see Status).

<img src="runs/route-2.png" width="300" alt="Routed Vesoul-RF, run route-2">

The picture is the final database of run route-2.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained sets per cycle, two entries | at least 0.9 | 0.9295 | `signoff --only bench` (CI) | b60c6c9 |
| Conflict-free sets per cycle | at least 1.0 | 1.0 | `signoff --only bench` (CI) | b60c6c9 |
| Conflict-free latency | at most 7 cycles | 4 | `signoff --only bench` (CI) | b60c6c9 |
| Idle bank cycles in the power virus | 0 | 0 | `signoff --only bench` (CI) | b60c6c9 |
| Bench runs on the RTL | all pass | 12 of 12 runs | `signoff --only bench` (CI) | b60c6c9 |
| Line and branch coverage | at least 90% | 100% | `signoff --only coverage` (CI) | b60c6c9 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | `signoff --only mutants` (CI) | b60c6c9 |
| Bench on the final netlist | all pass | 24 of 24 items | `signoff run`, route-2 | 50cefc1 |
| Netlist equal to the synthesized one, crossings, structure | proved, clean | 6 of 6, 9 of 9, 7 of 7 items | `signoff run`, route-2 | 50cefc1 |
| Setup in every mode, extracted, SS | 28 ps uncertainty, slack at least 0 | -22.4 ps, 35 endpoints (func, bist) | `signoff run`, route-2 (no ECO) | 50cefc1 |
| Hold in every mode, extracted, FF | 8 ps uncertainty, slack at least 0 | -4.0 ps, 36 endpoints | `signoff run`, route-2 (no ECO) | 50cefc1 |
| Slew | 320 ps | 43 pins over at SS (worst 427 ps), 3 at FF | `signoff run`, route-2 (no ECO) | 50cefc1 |
| Port buffers | every port buffered | 91 ports meet logic directly | `signoff run`, route-2 | 50cefc1 |
| Clocks, constraints, exceptions, SDC, corners, parasitics | clean | all items pass | `signoff run`, route-2 | 50cefc1 |
| `core_clk` insertion and skew, extracted | 350 ps, 80 ps | 326.4 ps, 71.6 ps at SS; 246.8 ps, 59.9 ps at FF | `make clock-report`, route-2 | 50cefc1 |
| Utilization | 46% at the floorplan | 46.5% placed, 47.9% final (with macros) | place-4, route-2 | 50cefc1 |
| Outline | 1.3:1, long side north-south | 230.5 x 299.7 um die, aspect 1.300 | own-checks, route-2 | 50cefc1 |
| SLVT share of cells | at most 28% | 3.9% final | `scripts/check_cells.py`, route-2 | 50cefc1 |
| Cells as placed | about 50,000 (ceiling 100,000) | 61,389 placed, 68,789 after the tree and repair (5,679 hold buffers) | scan-1, route-1 | 1f3a7f9 |
| Static IR drop at 1.25 times power-virus power | 3% (2.4% at simulated power) | 1.86% VDD (11.7 mV), 1.83% VSS (11.5 mV) | `signoff run` ir, route-2 | 50cefc1 |
| Power, grid, macros, placement | clean | all items pass | `signoff run`, route-2 | 50cefc1 |
| DRC | clean | 163 markers in 5 rules (M4, M5, M6 width and bends), all on the double-width clock trunk | `signoff run`, route-2 | 50cefc1 |
| LVS | clean | 1 short (clock trunk net to a signal net on M6) | `signoff run`, route-2 | 50cefc1 |
| Detailed route and sign-off routing check | no violations | 108 router markers after 30 passes, all on the 27 trunk nets; the sign-off routing check finds the same 108 | route-2 | 4e652a6 |

## Status

Closed: the specification and interface (doc/), the reference model and the Murphi models of the
ordering rules (model/), the full-size RTL of every unit (rtl/), the self-checking testbench (tb/)
with all twelve runs passing, the constraints for the `func`, `shift` and `bist` modes
(constraints/), and the flow from synthesis to GDS (flow/). The scan chains (16 of 788 or 789
`core_clk` flops and one of 45 `apb_clk` flops) shift correctly in simulation (run scan-1), and no
control output is unknown after reset (`make xcheck`). The `core_clk` tree is built by our own
script (run cts-3) and meets 350 ps and 80 ps on the extracted final database at SS and FF (run
route-2). The first whole `signoff run` of the routed design (run route-2, runs/route-2.rst)
passed function, logic, equivalence, gate simulation on the final netlist, crossings, structure,
constraints, clocks, power, grid, macros, placement and the IR drop under the power virus
(1.86% against 3%).

RTL freeze: the RTL is frozen as it stands at commit 44fb2a6, the RTL of every run since place-4
and of the sign-off run route-2. No report of the routed design asked for an RTL change: its misses
lie in the trunk's routing rule, the skipped ECO and the port buffers. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Open (each failing sign-off item has a row in `signoff/pending`):

- Routing, DRC and LVS (run route-2): 108 routing markers, 163 DRC markers in five rules and one
  short, all on the clock trunk.
  Its non-default rule of double width breaks the deck's width rule (no wire of an even multiple
  of the minimum width) and, where its wires meet default-width vias, the rectangle-only rule;
  the router's 108 markers after 30 passes all lay on those 27 nets. The rule is now double
  spacing at the default width (`flow/trunk_rule.tcl`), but that has not been routed: rerouting
  only the trunk stopped on DRT-1231 (a pin of an untouched net without access point), and a full
  route from the global-route database ran out of memory beside the sign-off run.
- Timing (run route-2): the scripted ECO on extracted parasitics (`flow/eco.tcl`) has not been run
  on a routed database, for want of time for another detailed route, so setup misses by 22.4 ps at
  SS (35 endpoints), hold by 4.0 ps at FF (36), and 43 pins exceed the 320 ps slew limit.
- Port buffers: 91 ports meet logic with no buffer between; the flow inserts none yet.
- Detailed routing takes 2 h 34 min at 12 threads and 43 GB of the machine's 47, its first
  passes over the whole die, and every rerun of the router (a mend round, the ECO) repeats them.
  Only one router and nothing large beside it fit in memory.
- `make signoff` from a clean checkout has not been run end to end: run route-2's database was
  built stage by stage, with the double-width trunk rule that the committed `flow/cts.tcl` no
  longer gives, and its ECO stage skipped.
- Our own vectorless IR estimate on the global-route database gave a worst drop of 2.2 V, which
  only cells seen without a supply can give, while the sign-off IR check on the routed design found
  1.86%. That difference has not been looked into (runs/route-1.rst).
- `make model` has one listed miss: the variant in which `wb_ready` gives credit for a commit at
  the same edge no longer shows the read starvation it showed before the write decode moved, so that
  negative check no longer fails as intended.
- The cell count is above the plan: 68,789 after the clock tree and repair, against 50,000
  planned. The per-entry bank multiplexers of the crossbar cost about twice the estimate
  (runs/synth-1.rst).
- A write with no age limit can wait while reads of other rows keep its bank busy. Values at the
  ports stay correct, but a core reset can drop such a write long after its acceptance
  (doc/spec.rst, ordering model).
- The bench's idle-bank count relies on the earliest cycle in which a write can use its bank, since
  the ports do not show it. The exact `wb_ready` rule of the interface is not checked cycle by cycle.
- One mutant survives (`rf_bank_arbiter.v:235`, the oldest set's countdown compared with 0 for the
  third set's drain). A third set is only granted after the oldest set has been granted, so the
  oldest countdown is never 2 while the third is issued, and no input can show the mutant. The
  mutants check passes with it.

## Using the repository

Tools: the machine's `signoff` command, which is the project's sign-off and is required;
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform; Yosys; Verilator;
Icarus Verilog; KLayout; Python 3. `make model` also needs rumur (Debian package `rumur`), and
`scripts/ir_map.py` needs matplotlib. The stages take `THREADS` (default 4); the runs from the clock
tree on used 8, and a stage repeats exactly only at the same count.

The test command is `make ci`. It runs the lock, design, bench, coverage and mutants checks of
`signoff`, the flow to global placement (which fails on an unconstrained endpoint, an SDC name that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan check, and the four-state reset check. `.ci/run` calls it. It
took 20 minutes in a clean clone with an empty HOME on this machine at commit 80955ad (5 passed, 0
failed), mostly global placement. Later commits change only the README.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench` | `signoff` lock, design and bench checks only |
| `make synth floorplan pdn place` | the flow stages to placement, each writing its database under `build/flow/` |
| `make cts grt route eco final` | clock tree, global route with repair, detailed route and fill, timing ECO, final database and parasitics |
| `make gds views final-picture` | GDS, Liberty and LEF views, and the layout picture of the final database |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the own checks (hours, outside CI) |
| `make clock-report` | `core_clk` insertion and skew at SS and FF, against 350 ps and 80 ps |
| `make check-cells` | SLVT share, utilization and outline of a database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-sim` | shift through all 17 scan chains of the placed netlist (outside CI, about 3 minutes) |
| `make model` | cycle-model figures and the Murphi runs (about 8 minutes, outside CI) |
| `make model-trace` | replays a bench trace through the function model |

Detailed routing stops after `DROUTE_END_ITER` passes (default 30) and then routes the nets named
in its markers again in up to `ROUTE_MEND_ROUNDS` rounds (default 3); `flow/route_resume.tcl`
restarts that from the router's saved database. Each rerun of the router repeats its first passes
over the whole die (about an hour at 12 threads), and one router run needs up to 43 GB.

`build/` is a working folder; make it a link to a cache folder if you like. Each flow stage is
redone when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | Verilog, one module per file |
| `tb/` | testbench and the SRAM model used in simulation |
| `model/` | function and cycle model, Murphi models |
| `constraints/` | SDC per mode and the flow's SDC |
| `flow/`, `mk/` | synthesis settings and the openroad stages |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs, run records and pictures |
| `scripts/`, `tests/` | the project's own checks |
