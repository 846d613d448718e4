# Vesoul-RF

Vesoul-RF is the unified register file and operand network of one shader core. It holds 16 warps
of 64 registers, each 16 lanes of 32 bits, in four banks of two 256x256 SRAMs. Every cycle it can
accept one request for three source registers from the warp scheduler (west edge), read them from
the banks, collect them, apply the FP16 swizzle and the lane mask, and hand a 1,536-bit operand set
to the execution lanes (east edge). Results come back from the writeback arbiter (north edge). APB3
registers, memory BIST, scan and the clocks enter on the south edge. The block is implemented flat
in ASAP7 at 1.06 GHz (943 ps).

## Targets and results

Figures come from the runs named, on the commit given. Nothing is signed off. The design was
rebuilt from global placement and routed to GDS with the committed flow (run route-3, RTL of
44fb2a6, flow of b4dddd0), and `signoff run` ran whole on it, in every mode and corner, with the
verdict SIGNOFF OPEN: 26 checks passed, including routing, DRC and LVS; hold and slew are open,
each with its row in `signoff/pending` (see Status).

<img src="runs/route-3.png" width="300" alt="Routed Vesoul-RF, run route-3">

The picture is the final database of run route-3.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained sets per cycle, two entries | at least 0.9 | 0.9295 | `signoff run` bench and goals, route-3 | b4dddd0 |
| Conflict-free sets per cycle | at least 1.0 | 1.0 | `signoff run` bench and goals, route-3 | b4dddd0 |
| Conflict-free latency | at most 7 cycles | 4 | `signoff run` bench and goals, route-3 | b4dddd0 |
| Idle bank cycles in the power virus | 0 | 0 | `signoff run` bench and goals, route-3 | b4dddd0 |
| Bench runs on the RTL | all pass | 16 of 16 items | `signoff run`, route-3 | b4dddd0 |
| Line and branch coverage | at least 90% | 100%, 100% | `signoff run`, route-3 (and CI) | b4dddd0 |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% of control mutants | `signoff run`, route-3 (and CI) | b4dddd0 |
| Bench on the final netlist | all pass | 24 of 24 items | `signoff run`, route-3 | b4dddd0 |
| Netlist equal to the synthesized one, crossings, structure | proved, clean | 6 of 6, 9 of 9, 7 of 7 items | `signoff run`, route-3 | b4dddd0 |
| Setup in every mode, extracted, SS | 28 ps uncertainty, slack at least 0 | +2.2 ps (func, bist) | `signoff run`, route-3 | b4dddd0 |
| Hold in every mode, extracted | 8 ps uncertainty, slack at least 0 | -5.4 ps at FF on 2 endpoints, -1.5 ps at TT, -0.06 ps at SS (scan chain 3's first flop) | `signoff run`, route-3 (no ECO) | b4dddd0 |
| Slew | 320 ps | 13 pins over at SS (worst 358.8 ps), none at TT or FF | `signoff run`, route-3 (no ECO) | b4dddd0 |
| Port buffers | every port buffered | every port buffered | `signoff run`, route-3 | b4dddd0 |
| Clocks, constraints, exceptions, SDC, corners, parasitics | clean | all items pass | `signoff run`, route-3 | b4dddd0 |
| `core_clk` insertion and skew, extracted | 350 ps, 80 ps | 323.8 ps, 71.0 ps at SS; 241.2 ps, 57.3 ps at FF | `make clock-report`, route-3 | b4dddd0 |
| Utilization | 46% at the floorplan | 48.2% final (with macros) | `scripts/check_cells.py`, route-3 | b4dddd0 |
| Outline | 1.3:1, long side north-south | 230.5 x 299.7 um die, aspect 1.300 | `scripts/check_cells.py`, route-3 | b4dddd0 |
| SLVT share of cells | at most 28% | 3.9% final | `scripts/check_cells.py`, route-3 | b4dddd0 |
| Cells | about 50,000 (ceiling 100,000) | 71,413 logic cells in the final database (2,067 port buffers, 6,108 hold buffers) | route-3 | b4dddd0 |
| Static IR drop at 1.25 times power-virus power | 3% (2.4% at simulated power) | 1.85% VDD (11.6 mV), 1.81% VSS (11.4 mV) | `signoff run` ir, route-3 | b4dddd0 |
| Power, grid, macros, placement | clean | all items pass (173.1 mW in the virus at SS) | `signoff run`, route-3 | b4dddd0 |
| DRC | clean | 0 markers in the judged rules (the deck's sample of 144 of 720 windows) | `signoff run`, route-3 | b4dddd0 |
| LVS | clean | 0 shorts, 0 opens (metal traced to the cells' pins; the kit has no LVS deck) | `signoff run`, route-3 | b4dddd0 |
| Detailed route and sign-off routing check | no violations | 0 router markers after 7 passes; 0 rule violations, shorts and opens at sign-off | route-3 | b4dddd0 |

## Status

Closed: the specification and interface (doc/), the reference model and the Murphi models of the
ordering rules (model/), the full-size RTL of every unit (rtl/), the self-checking testbench (tb/)
with every run passing, the constraints for the `func`, `shift` and `bist` modes (constraints/),
and the flow from synthesis to GDS (flow/). The scan chains (16 of 788 or 789 `core_clk` flops and
one of 45 `apb_clk` flops) shift correctly in simulation on the final netlist, and no control
output is unknown after reset (`make xcheck`). The `core_clk` tree is built by our own script and
meets 350 ps and 80 ps on the extracted final database at SS and FF. Run route-3
(runs/route-3.rst), built by `make signoff` from global placement, routed with no violation, and
its whole `signoff run` passed function, logic, equivalence, gate simulation on the final netlist,
crossings, structure, constraints, clocks, power, grid, macros, placement, IR drop under the power
virus (1.85% against 3%), routing, DRC and LVS: SIGNOFF OPEN, with hold and slew open.

RTL freeze: the RTL is frozen as it stands at commit 44fb2a6, the RTL of every run since place-4
and of the sign-off runs route-2 and route-3. No report of the routed design asked for an RTL
change: the open misses lie in the unrouted ECO. A later RTL change needs a reason from a report,
a review or a failing test, written in its commit.

Open (each failing sign-off item has a row in `signoff/pending`):

- Hold (run route-3): -5.4 ps at FF, -1.5 ps at TT and -0.06 ps at SS, on the first flop of scan
  chain 3 (`scan_in[3]` through its port buffer to `u_bank0.read_lo[81]` SI) and one other
  endpoint, in every mode. The port's delay is referenced to a register clocked 18.5 ps earlier
  than that flop.
- Slew (run route-3): 13 pins over 320 ps at SS (worst 358.8 ps, a write-buffer stage register's
  D input), none at TT or FF.
- The timing ECO (`flow/eco.tcl`) repairs both on the routed database (8 slew buffers, 2 resizes,
  5 hold buffers, 32 nets to route again), but its router run did not finish: with extraction in
  the same session the router saw 1.67 million violations (fixed: the extraction now runs in a
  session of its own), and then it stopped on DRT-1231 (a scan input of the write buffer without
  access point, not one of the 32 nets) in its third pass; the retry starts the router over with
  its whole-die passes, about an hour each try. Run route-3 was therefore finished with `ECO=none`,
  which passes the routed database through unrepaired. `make signoff` with the default `ECO=repair`
  has not been run to its end.
- Each router run repeats its first passes over the whole die: detailed route takes 1 h 18 min at
  12 threads and up to 38.5 GB (route-3), and an ECO of 32 nets took as long per try and up to
  42 GB.
- The clock trunk runs mostly on M4 and M5 with a few um of M6 and none on M7, where the
  architecture puts it on M5 to M7: the flow gives every clock net M4 to M7 and no net its own
  layer range.
- `make signoff` ran from global placement, not from a clean checkout: synthesis, floorplan and
  power grid were taken from the cache, whose stamps showed their inputs unchanged.
- Our own vectorless IR estimate on the global-route database gave a worst drop of 2.2 V, which
  only cells seen without a supply can give, while the sign-off IR check on the routed design found
  1.85%. That difference has not been looked into (runs/route-1.rst).
- `make model` has one listed miss: the variant in which `wb_ready` gives credit for a commit at
  the same edge no longer shows the read starvation it showed before the write decode moved, so that
  negative check no longer fails as intended.
- The cell count is above the plan: 71,413 logic cells in the final database against 50,000
  planned. The per-entry bank multiplexers of the crossbar cost about twice the estimate
  (runs/synth-1.rst), and the port buffers add 2,067.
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
`scripts/ir_map.py` needs matplotlib. The stages take `THREADS` (default 4); run route-3 used 12,
and a stage repeats exactly only at the same count.

The test command is `make ci`. It runs the lock, design, bench, coverage and mutants checks of
`signoff`, the flow to global placement (which fails on an unconstrained endpoint, an SDC name that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan check, and the four-state reset check. `.ci/run` calls it. It
took 19 minutes in a clean clone with an empty HOME on this machine at commit b4dddd0 (5 passed, 0
failed), mostly global placement. Later commits change only the run records, the README and the
pending list.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench` | `signoff` lock, design and bench checks only |
| `make synth floorplan pdn place` | the flow stages to placement, each writing its database under `build/flow/` |
| `make cts grt route eco final` | clock tree, global route with repair, detailed route and fill, timing ECO, final database and parasitics |
| `make gds views final-picture` | GDS, Liberty and LEF views, and the layout picture of the final database |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the own checks (hours, outside CI; `SIGNOFF_ARGS` passes options such as `-j 12 --record`) |
| `make clock-report` | `core_clk` insertion and skew at SS and FF, against 350 ps and 80 ps |
| `make check-cells` | SLVT share, utilization and outline of a database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-sim` | shift through all 17 scan chains of the placed netlist (outside CI, about 3 minutes) |
| `make model` | cycle-model figures and the Murphi runs (about 8 minutes, outside CI) |
| `make model-trace` | replays a bench trace through the function model |

Detailed routing stops after `DROUTE_END_ITER` passes (default 30) and then routes the nets named
in its markers again in up to `ROUTE_MEND_ROUNDS` rounds (default 3); `flow/route_resume.tcl`
restarts that from the router's saved database. A router run that stops on DRT-1231 (a pin without
access point) is started again with that pin's net unrouted, up to four times. Each router run
repeats its first passes over the whole die (about an hour at 12 threads), and one needs up to
42 GB. `ECO` selects the timing ECO on the routed database: `repair` (default) or `none`, which
passes the routed database through with its timing reported; run route-3 used `none` (see Status).
Give every make call in one build folder the same `THREADS` and `ECO`, since both are inputs of the
stages' stamps and a change redoes the stages from there.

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
