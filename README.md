# Vesoul-RF

Vesoul-RF is the unified register file and operand network of one shader core. It holds 16 warps
of 64 registers, each 16 lanes of 32 bits, in four banks of two 256x256 SRAMs. Every cycle it can
accept one request for three source registers from the warp scheduler (west edge), read them from
the banks, collect them, apply the FP16 swizzle and the lane mask, and hand a 1,536-bit operand set
to the execution lanes (east edge). Results come back from the writeback arbiter (north edge). APB3
registers, memory BIST, scan and the clocks enter on the south edge. The block is implemented flat
in ASAP7 at 1.06 GHz (943 ps).

## Targets and results

Figures come from the runs named, on the commit given. Run route-4 (runs/route-4.rst) was built
by `make` in a clone that began with an empty build folder (in steps across commits, see Status),
with the clock nets above the leaf drivers routed on M5 to M7 (RTL of 44fb2a6). Its timing ECO, run in rounds at commit b10a491, was routed
with every other net held, and `signoff run` ran whole on the final database and GDS, in every mode
and corner, at commit b10a491 with no pending row: **SIGNOFF PASS** (28 checks passed, the lock
among them; not applicable: frozen, antenna, rebuilt, levels, faults, record). This is the
project's sign-off; what stays open is listed under Status. The grid, the clock tree and the ECO
have changed since (commit e242046, for the IR hot spots), and the table stays run route-4's until
the rebuilt block is signed off.

<img src="runs/route-4.png" width="300" alt="Routed Vesoul-RF, run route-4">

The picture is the final database of run route-4.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained sets per cycle, two entries | at least 0.9 | 0.9295 | `signoff run` bench and goals, route-4 | b10a491 |
| Conflict-free sets per cycle | at least 1.0 | 1.0 | `signoff run` bench and goals, route-4 | b10a491 |
| Conflict-free latency | at most 7 cycles | 4 | `signoff run` bench and goals, route-4 | b10a491 |
| Idle bank cycles in the power virus | 0 | 0 | `signoff run` bench and goals, route-4 | b10a491 |
| Bench runs on the RTL | all pass | 16 of 16 items | `signoff run`, route-4 | b10a491 |
| Line and branch coverage | at least 90% | 100%, 100% | `signoff run`, route-4 (and CI) | b10a491 |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% of control mutants | `signoff run`, route-4 (and CI) | b10a491 |
| Bench on the final netlist | all pass | 24 of 24 items | `signoff run`, route-4 | b10a491 |
| Netlist equal to the synthesized one, crossings, structure | proved, clean | 6 of 6, 9 of 9, 7 of 7 items | `signoff run`, route-4 | b10a491 |
| Setup in every mode, extracted, SS | 28 ps uncertainty, slack at least 0 | +29.0 ps (func, bist: `req_src2[2]` to a request-queue hazard register); +134.5 ps at TT | `signoff run`, route-4 | b10a491 |
| Hold in every mode, extracted | 8 ps uncertainty, slack at least 0 | +6.5 ps at FF (a swizzle register to a collector register's scan input), +9.7 ps at TT, +8.8 ps at SS | `signoff run`, route-4 | b10a491 |
| Slew | 320 ps | no pin over the limit at SS, TT or FF (closest 319.4 ps at SS) | `signoff run`, route-4 | b10a491 |
| Port buffers | every port buffered | every port buffered | `signoff run`, route-4 | b10a491 |
| Clocks, constraints, exceptions, SDC, corners, parasitics | clean | all items pass | `signoff run`, route-4 | b10a491 |
| `core_clk` insertion and skew, extracted | 350 ps, 80 ps | 315.4 ps, 67.3 ps at SS; 235.6 ps, 56.8 ps at FF | `make clock-report`, route-4 | b10a491 |
| Clock trunk layers | M5 to M7 | 97.5% of the trunk's wire on M5 and M6, the rest the climb from the pins | `flow/route_finish.tcl`, route-4 | 906f957 |
| Utilization | 46% at the floorplan | 48.3% final (with macros) | `scripts/check_cells.py`, route-4 | b10a491 |
| Outline | 1.3:1, long side north-south | 230.5 x 299.7 um die, aspect 1.300 | `scripts/check_cells.py`, route-4 | b10a491 |
| SLVT share of cells | at most 28% | 3.9% final | `scripts/check_cells.py`, route-4 | b10a491 |
| Cells | about 50,000 (ceiling 100,000) | 71,694 logic cells in the final database (2,067 port buffers) | route-4 | b10a491 |
| Static IR drop at 1.25 times power-virus power | 3% (2.4% at simulated power) | 1.85% VDD (11.7 mV at a clock buffer), 1.77% VSS (11.1 mV) | `signoff run` ir, route-4 | b10a491 |
| Power, grid, macros, placement | clean | all items pass (173.2 mW in the virus at SS) | `signoff run`, route-4 | b10a491 |
| DRC | clean | 0 markers in the judged rules (the deck's sample of 144 of 720 windows) | `signoff run`, route-4 | b10a491 |
| LVS | clean | 0 shorts, 0 opens (metal traced to the cells' pins; the kit has no LVS deck) | `signoff run`, route-4 | b10a491 |
| Detailed route and sign-off routing check | no violations | 0 router markers (main route, then each ECO round's route); 0 rule violations, shorts and opens at sign-off | route-4 | b10a491 |

## Status

Closed: the specification and interface (doc/), the reference model and the Murphi models of the
ordering rules (model/), the full-size RTL of every unit (rtl/), the self-checking testbench (tb/)
with every run passing, the constraints for the `func`, `shift` and `bist` modes (constraints/),
and the flow from synthesis to GDS (flow/). The scan chains (16 of 788 or 789 `core_clk` flops and
one of 45 `apb_clk` flops) shift correctly in simulation on the final netlist, and no control
output is unknown after reset (`make xcheck`). The `core_clk` tree is built by our own script and
meets 350 ps and 80 ps on the extracted final database at SS and FF, and every clock net above the
leaf drivers (the trunk, the H-tree's levels, the clock ports' nets and the `apb_clk` root) is
routed on M5 to M7: in run route-4 the trunk and the first three levels have 97.5% of their wire on
M5 and M6, against 58.4% in run route-3. Run route-4 (runs/route-4.rst) was built by `make grt`
and `make signoff` in a clone that began with an empty build folder, routed with no violation, and its timing ECO, now run in
rounds until a round finds nothing to repair, was routed with no violation with every other net
held. Its whole `signoff run`, in every mode and corner, ended SIGNOFF PASS with no pending row:
function, logic, equivalence, gate simulation on the final netlist, crossings, structure,
constraints, clocks, setup, hold, slew, power, grid, macros, placement, IR drop under the power
virus (1.85% against 3%), routing, DRC and LVS. Its first sign-off run, before the ECO ran in
rounds, failed on one pin's slew (350 ps at SS, runs/route-4.rst).

RTL freeze: the RTL is frozen as it stands at commit 44fb2a6, the RTL of every run since place-4
and of the sign-off runs route-2, route-3, eco-1 and route-4. No report of the routed design asked
for an RTL change. A later RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Open (`signoff/pending` is empty: no sign-off item fails):

- The fixes for the power-virus hot spots (commit e242046: M5 pairs every 2.7 um, the core's M6 to
  0.5 um of the macros, the split H-tree buffer, the ECO's 5% slew and load margin) are not yet
  signed off, and the closure's one-piece `make signoff` has not passed. Run route-6
  (runs/route-6.rst) ran it from an empty build folder at commit 0629236: it repeated run route-5
  exactly through detailed route (1 h 57 min, 40.5 GB) and was stopped in the third ECO round,
  since the ECO did not converge on setup (-34.5, -16.9, -26.6 ps). Every miss ran through one
  write-row decode net that the router sent 117 um down the 4 um gap between bank 1 and bank 2 on
  M3 (102.5 ps of wire; on M5 in run route-4), and the ECO's setup repair gained only on paper, by
  pin swaps that the timer took as wireless nets and that the ECO did not route again. Commit
  bffa37a blocks M2 and M3 in those gaps at global route and makes the ECO repair setup by sizing
  only and reroute every net whose pin connection changed. Run route-7 builds that from run
  route-6's clock-tree database (runs/route-7.rst): global route had no overflow and +23.3 ps setup
  and +6.6 ps hold after repair (the net now on M5), detailed route no violation after 7 passes
  (2 h 9 min, 40.1 GB), and after the ECO's first round the routed and extracted database read
  +21.6 ps setup and +4.0 ps hold with no failing endpoint (route-6 at that point: -16.9 ps). Each
  ECO round still leaves a few slew pins just over the limit beside its own changes (10, then 2,
  at most 2.7% over), which the next round repairs; the third round's route was stopped near the
  session's end, so route-7 has no final database and no `signoff run`. The figures in the table
  above are still run route-4's.
- The hand-off views are not yet committed under `views/`, and the sign-off configuration has no
  `[[rebuilt]]` entries yet: both wait for the signed-off database, since the committed views
  must equal those built from it. The Liberty models are nominal (the timer leaves out the SDC's
  5% derates: flat timing with them is up to 30 ps worse at SS) and carry only the late
  clock-to-output arc (`req_ready` can change up to 164 ps earlier at SS). The integrator must
  apply on-chip variation and hold margin on these ports (doc/integration.rst).
- `make bist-netlist` runs in Icarus, which evaluates no setup or hold check; each conditional
  delay is folded into one value, part of the wire delay is folded into the driver or dropped
  (up to 55 ps at flop D pins at SS, listed per run), and clock pins sample up to 6.5 ps early.
  Static timing stays the authority for the BIST paths.
- The flow's own shift-mode timing is wrong: the kit's clock gates put the condition
  `(ENA) + (!ENA * SE)` on their falling GCLK arc, so with `scan_en` at 1 the timer passes no clock
  through them. The hand-off SDC and Liberty sessions time a copy of the sequential libraries
  without that condition, as sign-off does; the flow's reports in shift mode do not.
- The ECO's route reroutes the nets within 0.5 um of its cells on M1 to M3 as well as its own
  (232 beside 14 cells in run route-4's first round). One of those came out with 350 ps of slew at
  SS and failed run route-4's first sign-off run; the ECO now runs in rounds and found it, but each
  round can only repair what the flow's own extraction sees. The ECO leaves the final database
  without the router's pin-access catalog, which a later router run computes again. Held nets are
  copied to fixed shapes as the router reads regular wires; the sign-off routing, DRC and LVS
  checks of the result passed, but the copy itself has no check of its own beyond the digest that
  shows each held net unchanged.
- `make model` has one listed miss: the variant in which `wb_ready` gives credit for a write that
  commits at the edge no longer starves reads, since the write decode cycle added to the RTL keeps
  the full flag low at the edge after such a commit (doc/spec.rst, pipeline model), so that negative
  check does not fail as it should. It stays in as a miss.
- The cell count is above the plan: 71,694 logic cells in the final database of run route-4
  against 50,000 planned. The per-entry bank multiplexers of the crossbar cost about twice the
  estimate (runs/synth-1.rst), and the port buffers add 2,067.
- A write with no age limit can wait while reads of other rows keep its bank busy. Values at the
  ports stay correct, but a core reset can drop such a write long after its acceptance
  (doc/spec.rst, ordering model).
- The bench's idle-bank count relies on the earliest cycle in which a write can use its bank, since
  the ports do not show it. `make model-trace` now compares `wb_ready` and `req_ready` with the cycle
  model at every edge outside core resets in eight `+test=random` runs (56,207 edges, no
  difference); BIST holds and edges in a core reset are not compared.
- One mutant survives (`rf_bank_arbiter.v:235`, the oldest set's countdown compared with 0 for the
  third set's drain). A third set is only granted after the oldest set has been granted, so the
  oldest countdown is never 2 while the third is issued, and no input can show the mutant. The
  mutants check passes with it.

Work since run route-4, on the power-virus hot spots and the hand-off (runs/ir-3.rst,
runs/route-5.rst):

- The lock is in the project with the outline goal (die at most 69,100 um2). On run route-4's
  final database `signoff run --only lock,design,bench,placement,goals` passed the lock (2 of 2)
  and the goals (5 of 5, die 69,072 um2).
- Run ir-3 lists the ten worst IR spots of each rail of run route-4 with their causes (10 at H-tree
  buffers in the channels, 9 at macro pins, one 37 um from its bump), the current of every bump
  (9.5 to 30.9 mA) and the densest strap segments. Our own IR estimate (`flow/ir_estimate.tcl`) was
  reading twice the sign-off drop (the solver adds a given power to the timer's own); calibrated,
  it reads run route-4's final database within 0.35 mV of sign-off at every spot.
- The grid has M5 pairs every 2.7 um and the core's M6 reaches 0.5 um from the macros, the BUFx24
  of the H-tree level before the last is split into two BUFx12 10.8 um apart, and the ECO repairs
  slew and load to 5% inside their limits (commit e242046). On the global-route database of the
  rebuilt block the estimate's worst drop is 8.27 mV on VDD and 8.96 mV on VSS, at macro pins,
  against 12.43 and 12.39 mV, at H-tree buffers, on run route-4's.
- `make handoff` builds every hand-off view from the final database, and `make view-check`
  compares each Liberty with flat timing of that database (on run route-4: pass at SS, TT and FF,
  worst -0.37 ps). `make bist-netlist` runs the memory BIST from APB and from the test port, and
  with a planted stuck bit, on the routed netlist with SDF delays at SS and FF (run bist-1, on run
  route-4's netlist: all three cases behave at both corners). The integration notes are rewritten from run
  route-4's figures.
- `scripts/ir_map.py` labels each IR map with the drop at 1.25 times the virus power against 3%,
  the virus window, the workload's power with the SRAMs' share (12 mW each, an estimate, on their
  typical-only view) and the bump pattern, from the sign-off report; `scripts/run_times.py`
  tabulates every stage's wall time and peak memory for a run record.

## Using the repository

Tools: the machine's `signoff` command, which is the project's sign-off and is required;
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform; Yosys; Verilator;
Icarus Verilog; KLayout; Python 3. `make model` also needs rumur (Debian package `rumur`), and
`scripts/ir_map.py` needs matplotlib. The stages take `THREADS` (default 4); runs route-3 to
route-7 used 12, and a stage repeats exactly only at the same count (run route-6 repeated run
route-5's logs through detailed route). Each stage writes its wall
time and peak memory beside its log (`build/flow/logs/NAME.time`).

The test command is `make ci`. It runs the lock, design, bench, coverage and mutants checks of
`signoff`, the flow to global placement (which fails on an unconstrained endpoint, an SDC name that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan check, and the four-state reset check. `.ci/run` calls it. It
took 29 minutes in a clean clone with an empty HOME on this machine at commit 754aedc (5 passed,
0 failed), mostly global placement; later commits change only the README and run records.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench` | `signoff` lock, design and bench checks only |
| `make synth floorplan pdn place` | the flow stages to placement, each writing its database under `build/flow/` |
| `make cts grt route eco final` | clock tree, global route with repair, detailed route and fill, timing ECO, final database and parasitics |
| `make gds views final-picture` | GDS, Liberty and LEF views, and the layout picture of the final database |
| `make handoff` | every hand-off view from the final database into `build/handoff/` (doc/integration.rst); `make handoff-commit` copies the LEF and Liberty files into `views/` |
| `make view-check` | each hand-off Liberty against flat timing of the final database at its corner, and the pins of LEF, Liberty and netlist (`make view-check-negative` shows it failing on planted faults) |
| `make bist-netlist` | memory BIST from APB, from the test port and with a stuck SRAM bit, on the routed netlist with SDF delays at SS and FF (about 25 minutes) |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run` and, beside it, the own checks, the view check and the BIST simulation among them (hours, outside CI; `SIGNOFF_ARGS` passes options such as `-j 12 --record`, `OWN_THREADS` (default 4) the own checks' threads) |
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
access point) is started again with that pin's net unrouted, up to four times. The main detailed
route repeats its first passes over the whole die (about half an hour each at 12 threads) and
needs up to 38.5 GB. `ECO` selects the timing ECO on the routed database: `repair` (default) or
`none`, which passes the routed database through with its timing reported. The ECO repairs setup by
threshold swaps and upsizing only, and routes its nets (those of every cell it added, resized or
moved, and every net whose pin connection changed) and those within 0.5 um of its cells, with every
other routed net held as fixed shapes
(`flow/eco_route.py`): 10.7 minutes and 17.6 GB for 259 nets in run route-4's first round. The ECO
runs in rounds (`flow/eco_rounds.sh`), each extracting and repairing the last one's result, until
a round finds nothing to repair or `ECO_ROUNDS` (default 6) are used. Give every make call in one
build folder the same `THREADS` and `ECO`, since both are inputs of the stages' stamps and a change
redoes the stages from there. `scripts/odb_digest.py` compares the content of two
databases (cells, nets, wires, guides), since their files differ byte for byte between builds.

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
