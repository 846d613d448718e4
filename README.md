# Vesoul-RF

Vesoul-RF is the unified register file and operand network of one shader core. It holds 16 warps
of 64 registers, each 16 lanes of 32 bits, in four banks of two 256x256 SRAMs. Every cycle it can
accept one request for three source registers from the warp scheduler (west edge), read them from
the banks, collect them, apply the FP16 swizzle and the lane mask, and hand a 1,536-bit operand set
to the execution lanes (east edge). Results come back from the writeback arbiter (north edge). APB3
registers, memory BIST, scan and the clocks enter on the south edge. The block is implemented flat
in ASAP7 at 1.06 GHz (943 ps).

<img src="runs/place-4.png" width="300" alt="Placed Vesoul-RF: eight SRAMs in two rows, logic in the channels and bands">

The picture is the placed design of run place-4 (macros in light green, standard cells in grey,
supply straps in red).

## Targets and results

Figures come from the runs named, on the commit given. Nothing is signed off: the design has not
yet been routed to the end, so `signoff` has run its function, logic and early checks but no
whole run.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained sets per cycle, two entries | at least 0.9 | 0.9295 | `signoff --only bench` (CI) | b60c6c9 |
| Conflict-free sets per cycle | at least 1.0 | 1.0 | `signoff --only bench` (CI) | b60c6c9 |
| Conflict-free latency | at most 7 cycles | 4 | `signoff --only bench` (CI) | b60c6c9 |
| Idle bank cycles in the power virus | 0 | 0 | `signoff --only bench` (CI) | b60c6c9 |
| Bench runs on the RTL | all pass | 12 of 12 runs | `signoff --only bench` (CI) | b60c6c9 |
| Line and branch coverage | at least 90% | 100% | `signoff --only coverage` (CI) | b60c6c9 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | `signoff --only mutants` (CI) | b60c6c9 |
| Bench on the netlist after global route | all pass | 24 of 24 items | `signoff --only gatesim`, first tree | 616fe5e |
| Netlist equal to the synthesized one, crossings, structure | proved, clean | 6 of 6, 9 of 9, 7 of 7 items | `signoff --only equiv,crossings,structure`, route-1 database | 1f3a7f9 |
| Setup and hold after global route, SS and FF, flow SDC | 28 ps / 8 ps uncertainty | +1.6 ps / +10.0 ps, global-route parasitics | route-1 | 1f3a7f9 |
| Setup and hold in every mode, extracted, 5% OCV | 28 ps / 8 ps uncertainty | not run (no routed database) | | |
| `core_clk` insertion and skew | 350 ps, 80 ps | 305.2 ps, 62.8 ps at SS; 211.0 ps, 44.8 ps at FF (placement estimate) | cts-3 | 616fe5e |
| Utilization | 46% at the floorplan | 46.5% placed | place-4 | 44fb2a6 |
| Outline | 1.3:1, long side north-south | 230.5 x 299.7 um die, aspect 1.300 | own-checks | 616fe5e |
| SLVT share of cells | at most 28% | 1.7% placed, 3.9% after the tree and global-route repair | own-checks, route-1 | 1f3a7f9 |
| Cells as placed | about 50,000 (ceiling 100,000) | 61,389 placed, 68,789 after the tree and repair (5,679 hold buffers) | scan-1, route-1 | 1f3a7f9 |
| Static IR drop at 1.25 times power-virus power | 3% (2.4% at simulated power) | estimate 2.50% VDD, 2.86% VSS (vectorless, before the clock tree and routing) | ir-2 | 974908f |
| DRC, LVS, antenna, routing | clean | not run; detailed route stopped at 121 violations | route-1 | 1f3a7f9 |

## Status

Closed: the specification and interface (doc/), the reference model and the Murphi models of the
ordering rules (model/), the full-size RTL of every unit (rtl/), the self-checking testbench (tb/)
with all twelve runs passing, the constraints for the `func`, `shift` and `bist` modes
(constraints/), and the flow through placement on the designed floorplan (flow/), with placed setup
met at SS in every mode. The scan chains (16 of 788 or 789 `core_clk` flops and one of 45 `apb_clk`
flops) shift correctly in simulation (run scan-1), and no control output is unknown after reset
(`make xcheck`). The `core_clk` tree is built by our own script (run cts-3): clock gate copies of at
most 16 registers, one H-tree from the south pin, and the SRAM clocks at the same depth as their
read registers. On placement parasitics it meets 350 ps and 80 ps at SS and FF, against 450.6 ps
and 130.1 ps with the tree builder. Global route has no overflow and meets setup and hold on its
parasitics. A review of the tree change found one latent fault, now guarded, and five small ones
(doc/design_review.rst, rows C1 to C6). Each own check has been seen to fail on a bad input
(runs/own-checks.rst).

Open:

- Detailed routing, the ECO stage, GDS, the hand-off views and a whole `signoff run` have not been
  done. The one detailed route (run route-1) ran over three hours at 8 threads, with 40.9 GB at
  its peak, and still had about 120 violations (rectangle-only shapes on M4 and M5) when it had to
  be stopped. Every sign-off figure above marked "not run" is open, and the clock figures rest on
  the placement estimate. The scripted ECO stage (`flow/eco.tcl`) and the final-database picture
  have not yet run on a routed database. On the database after global route the sign-off
  placement, grid and macro checks pass, the grid fed at the bump points.
- The first IR estimate (run ir-1) missed the drop limit on both rails, with more than half of the
  drop below M9. Denser M6 pairs over the macros and wider M8 and M9 straps (run ir-2) bring the
  estimate within the limit, with 0.7 mV left on VSS at the read registers of channel B. The sign-off
  IR check is now fed at the bumps (13 VDD and 12 VSS on a 5 by 5 array, four points on each M9
  strap under a bump), but it has not run: it needs the routed design and the virus activity. Our
  own vectorless estimate on the database after global route gave a worst drop of 2.2 V, which
  only cells seen without a supply can give, while the sign-off grid check found every supply pin
  connected. That difference has not been looked into (runs/route-1.rst).
- RTL freeze is not declared, since the whole sign-off run that it waits for has not been made. No
  run so far has asked for an RTL change.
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
database, the floorplan and scan check, and the four-state reset check. `.ci/run` calls it. It took
22 minutes in a clean clone with an empty HOME on this machine at commit b60c6c9 (5 passed, 0
failed), over the 20 minutes aimed at, mostly global placement. Later commits change only the README.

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
