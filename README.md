# Vesoul-RF

Vesoul-RF is the unified register file and operand network of one shader core. It holds 16 warps
of 64 registers, each 16 lanes of 32 bits, in four banks of two 256x256 SRAMs. Every cycle it can
accept one request for three source registers from the warp scheduler (west edge), read them from
the banks, collect them, apply the FP16 swizzle and the lane mask, and hand a 1,536-bit operand set
to the execution lanes (east edge). Results come back from the writeback arbiter (north edge). APB3
registers, memory BIST, scan and the clocks enter on the south edge. The block is implemented flat
in ASAP7 at 1.06 GHz (943 ps).

## Releases

Release 1.0 is commit 42dc8a1: the flow and RTL of commit ffa647f, signed off by run route-8, with
the hand-off views built from that run's database committed under `views/`. Run route-8
(runs/route-8.rst) is one `make signoff` at commit ffa647f in a clean clone that began with an empty
build folder, at 12 threads, with no commit pulled in while it ran (2 h 27 min). It ended with
**SIGNOFF PASS** (28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record) and with every own check passed. Run release-1 (runs/release-1.rst) is
`signoff run signoff/vesoul_rf.toml --release` at commit 42dc8a1 on run route-8's database, with
the committed views judged against those just built: **SIGNOFF PASS** (30 checks passed, `rebuilt`
and `record` among them; not applicable: frozen, antenna, levels, faults), with nothing open. In runs
eco1-1 and eco1-2 rebuilds of it from an empty build folder repeated run route-8's figures and
passed `signoff run` again (`rebuilt` 4 of 4 in both).

Release 1.1 adds a write age limit (ECO 1): the head of a bank's write queue that has not committed
for 16 cycles competes like the head of a full queue, so a lone write under a stream of reads of its
bank commits within 19 cycles of acceptance (doc/spec.rst, Write age limit). It was a netlist edit of
the release 1.0 database at named cut points (82 cells), with the RTL, bench and model changes as
patches applied to a copy, and its own sign-off configuration with a `[frozen]` table against the
release 1.0 database; all of these are at its commit. Release 1.1 is commit ab0d41c, signed off by
run eco1-2 (runs/eco1-2.rst): one `make signoff` at that commit in a clean clone that began with an
empty build folder, at 12 threads (3 h 25 min, peak 40.1 GB). It built release 1.0 and the ECO and
judged both: **SIGNOFF PASS** for `vesoul_rf` (28 passed) and for `vesoul_rf-eco1` (29 passed,
`frozen` 7 of 7, `goals` 9 of 9, `rebuilt` 4 of 4), and every own check of both passed. The clone
had no lock folder and `--record` writes the figures rather than comparing them, so those two
checks were made apart: `signoff run --only lock` passed on both configurations, the clone's
`runs/signoff.csv` came out unchanged byte for byte, and `signoff run signoff/vesoul_rf_eco1.toml
--release` at ab0d41c on run eco1-2's databases passed with nothing open (31 passed, `record` 22 of 22). Both
databases equal in content those of run eco1-1, which built and judged the ECO in stages.

Both releases are rebuilt from their commits: `make release-1.0` or `make release-1.1` checks the
commit out as a git worktree under `build/releases/` with its own build folder and runs its own
`make signoff` there (`RELEASE_ARGS`, default `THREADS=12 ECO=repair SIGNOFF_ARGS="-j 12"`; about
2.5 and 3.5 hours). Their runs' tables below are kept as history. The testbench has since joined
the specification's lock, and a worktree has no lock folder beside it, so the lock check is not
applicable in such a rebuild.

The main source (HEAD) is release 1.1's function with one mend since: a core reset between the end
of an APB BIST run and the APB side's load of its result could rewrite the result while that side
was loading it, so that a run that found a failing macro could read as passing. The core's
acknowledge now holds the result through a core reset until the APB side has taken it (doc/spec.rst,
BIST; design review row B1; run bist-crossing-1; `make bist-crossing`). Run route-13
(runs/route-13.rst) laid the mend out with release 1.2's flow at commit 767a0cb, which restores
after the area recovery at global route the drivers that it had taken inside the slew margin. Its
`make signoff` (in the run's clone at f2f30bf, whose stage files equal 767a0cb's) gave **SIGNOFF
PASS** (29 passed, release 1.2's goals 13 of 13) and passed every own check: "sign-off met: every
step passed". The mended design is signed off on that run. The run is not one piece from an empty
build folder: its stages to the clock trees were kept from run route-12 (same inputs), and it ran
over two sessions. Run route-12 (runs/route-12.rst), of the same RTL with the flow before
767a0cb, also passed `signoff run` but missed the flow's own bound on logic cells (68,057 against
68,000). Release 1.2 (the
hold and power recovery with spare cells, doc/spec.rst, Hold and power recovery, and Spare cells)
is paused and not declared; runs route-10 and route-11 are of the RTL before the mend and have no
sign-off verdict. The signed-off releases remain 1.0 and 1.1.

<img src="runs/route-8.png" width="300" alt="Routed Vesoul-RF, run route-8">

The picture is the final database of run route-8. Release 1.1's 82 new cells sit in the centre
channel, beside the write queues' head registers (runs/eco1-1.png).

## Targets and results

### Release 1.0, runs route-8 and release-1

Sign-off figures come from run release-1 (`signoff run --release`, commit 42dc8a1), which judged
run route-8's database; they equal those of run route-8's own `signoff run`. Figures of our own
checks come from run route-8's `make signoff` (commit ffa647f) on the same database.

| Target (specification) | Limit | Measured | Check |
|---|---|---|---|
| Sustained sets per cycle, two entries | at least 0.9 | 0.9295 | `signoff` bench and goals |
| Conflict-free sets per cycle | at least 1.0 | 1.0 | `signoff` bench and goals |
| Conflict-free latency | at most 7 cycles | 4 | `signoff` bench and goals |
| Idle bank cycles in the power virus | 0 | 0 | `signoff` bench and goals |
| Bench runs on the RTL | all pass | 16 of 16 items | `signoff` bench |
| Line and branch coverage | at least 90% | 100%, 100% | `signoff` coverage (and CI) |
| Mutants caught | 85% of 30, 70% of 20 | 96.7%, 100% of control mutants | `signoff` mutants (and CI) |
| Bench on the final netlist | all pass | 24 of 24 items | `signoff` gatesim |
| Netlist equal to the synthesized one, crossings, structure | proved, clean | 6 of 6, 9 of 9, 7 of 7 items | `signoff` equiv, crossings, structure |
| Setup in every mode, extracted, SS | 28 ps uncertainty, slack at least 0 | +21.6 ps (func, bist: `wb_valid` to `u_wb_buffer.row_q[12]`); +122.3 ps at TT | `signoff` slack |
| Hold in every mode, extracted | 8 ps uncertainty, slack at least 0 | +5.4 ps at FF (a write-buffer data register to bank 2's low SRAM `wd_in[174]`), +12.7 ps at TT, +15.9 ps at SS | `signoff` slack |
| Slew | 320 ps | no pin over the limit at SS, TT or FF (closest 315.8 ps at FF, 304.3 ps at SS) | `signoff` electrical |
| Port buffers | every port buffered | every port buffered | `signoff` electrical |
| `core_clk` port skew at the port registers | 47.2 ps | 30.0 ps at SS | `signoff` clocks |
| Clocks, constraints, exceptions, SDC, corners, parasitics | clean | all items pass | `signoff` |
| `core_clk` insertion and skew, extracted | 350 ps, 80 ps | 308.8 ps, 64.6 ps at SS; 222.7 ps, 48.5 ps at FF | `make clock-report` |
| Utilization | 46% at the floorplan | 48.1% final (with macros) | `scripts/check_cells.py` |
| Outline | 1.3:1, long side north-south, die at most 69,100 um2 | 230.47 x 299.70 um (69,072 um2), aspect 1.3004 | `scripts/check_cells.py`, `signoff` goals |
| SLVT share of cells | at most 28% | 4.0% final | `scripts/check_cells.py` |
| Cells | about 50,000 (ceiling 100,000) | 70,626 logic cells in the final database | `scripts/check_cells.py` |
| Static IR drop at 1.25 times power-virus power | 3% (2.4% at simulated power) | 1.70% VDD (8.57 mV at an SRAM pin), 1.84% VSS (9.25 mV at an SRAM pin) | `signoff` ir |
| Power, grid, macros, placement | clean | all items pass (173.3 mW in the virus at SS, 124.2 mW of it the SRAMs' estimate) | `signoff` |
| DRC | clean | 0 markers in the judged rules (the deck's sample of 144 of 720 windows) | `signoff` drc |
| LVS | clean | 0 shorts, 0 opens (metal traced to the cells' pins; the kit has no LVS deck) | `signoff` lvs |
| Detailed route and routing check | no violations | 0 router markers (main route and each ECO round's route); 0 rule violations, shorts and opens | route-8, `signoff` routing |
| Scan | 17 chains shift | 12,665 of 12,665 scan flops traced | `make scan-sim` |
| Hand-off views | equal to the flat timing | pass at SS, TT and FF | `make view-check` |
| Memory BIST on the final netlist | both starts pass, a stuck bit fails | pass at SS and FF (runs/bist-2.rst) | `make bist-netlist` |
| Committed views equal those just built, figures as recorded | equal, within 2% | LEF and Liberty at SS, TT and FF equal, 4 of 4; 21 of 21 main figures within 2% of `runs/signoff.csv` | `signoff` rebuilt, record |

### Release 1.1 (ECO 1), runs eco1-2 and eco1-1

Sign-off figures come from run eco1-2's `signoff run signoff/vesoul_rf_eco1.toml` inside `make
signoff` at commit ab0d41c (SIGNOFF PASS, 29 passed) and its `--release` run at the same commit,
and own checks from the same `make signoff`. They equal those of run eco1-1, whose databases are
the same in content. Every release 1.0 target holds with the figures below; the rows list those
that the ECO moved or adds.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Longest wait of a lone write, acceptance to commit | at most 19 cycles (`WRITE_AGE_LIMIT` + 3) | 19 (partial), 18 (full), in all four banks | `signoff` bench and goals (`+test=write_age`) |
| Sustained sets per cycle, two entries | at least 0.9 | 0.9313 | `signoff` bench and goals |
| Bench runs on the patched RTL and on both netlists | all pass | 16 of 16 items, gatesim 24 of 24 | `signoff` bench, gatesim |
| Coverage and mutants on the patched RTL | 90%; 85% of 30, 70% of 20 | 100%, 100%; 96.7%, 100% | `signoff` coverage, mutants |
| Netlist equal to the patched RTL's synthesis | proved | 6 of 6 items | `signoff` equiv |
| Ports, pins, pin order, outline, placement and clock tree of release 1.0 | unchanged but the listed new flops | 7 of 7 items | `signoff` frozen |
| Cells added, removed, moved | at most 150, 0, 0 | 84, 0, 0 (0 resized, 454 nets rerouted) | `signoff` goals |
| Setup, SS | slack at least 0 | +23.7 ps (`wb_valid` to `u_wb_buffer.row_q[12]`) | `signoff` slack |
| Hold, FF and SS | slack at least 0 | +5.4 ps at FF (`wb_data[177]` to `stage_data_q[177]`), +15.5 ps at SS | `signoff` slack |
| Slew | 320 ps | closest 315.8 ps at FF, as in release 1.0 | `signoff` electrical |
| `core_clk` insertion and skew, extracted | 350 ps, 80 ps | 308.8 ps, 64.6 ps at SS; 222.7 ps, 48.5 ps at FF | `make clock-report` |
| Static IR drop | 2.4% at simulated power | 1.36% VDD, 1.47% VSS (8.57 and 9.25 mV at SRAM pins) | `signoff` ir |
| DRC, LVS, routing | clean | clean | `signoff` drc, lvs, routing |
| Scan | 17 chains shift | 12,685 of 12,685 flops; chains 4 and 5 hold 798 and 799 | `make scan-sim`, `scripts/check_floorplan.py --chain-spread 11` |
| No control output unknown after a core reset with an aged head | none unknown | pass on the ECO netlist | `make xcheck-netlist` |
| Hand-off views, memory BIST on the ECO netlist | pass | pass | `make view-check`, `make bist-netlist` |

### HEAD (the mended BIST crossing), run route-13

Sign-off figures come from run route-13's `signoff run signoff/vesoul_rf.toml --record` inside
`make signoff` in the run's clone at commit f2f30bf (stage files equal to 767a0cb's): SIGNOFF
PASS, 29 passed, release 1.2's goals 13 of 13. Own checks come from the same `make signoff`
("sign-off met: every step passed"). The release 1.1 targets above hold; the rows list what this
run measured.

| Target (specification) | Limit | Measured | Check |
|---|---|---|---|
| Bench, coverage, mutants, netlist bench | all pass; 90%; 85% of 30, 70% of 20 | 16 of 16, gatesim 24 of 24; 100%, 100%; 96.7%, 95% | `signoff` bench, coverage, mutants, gatesim |
| Setup, SS (func and bist) | at least +15 ps (release 1.2 goal) | +16.8 ps (`u_arbiter.land_collect[2]` to a collector clock gate's enable); +123.9 ps at TT | `signoff` slack, goals |
| Hold, FF (every mode) | at least +5 ps (release 1.2 goal) | +6.2 ps (`req_swizzle[17]` to `u_arbiter.set_info[305]`), +12.0 ps at TT, +18.5 ps at SS | `signoff` slack, goals |
| Slew, capacitance | 320 ps | 0 pins over (closest 303.4 ps at SS, 300 ps at FF) | `signoff` electrical |
| `core_clk` port skew at the port registers | 47.2 ps | 32.8 ps at SS | `signoff` clocks |
| `core_clk` insertion and skew, extracted | 350 ps, 80 ps | 319.7 ps, 75.9 ps at SS; 230.3 ps, 52.5 ps at FF | `make clock-report` |
| Standard-cell area | at most 10,000 um2 (release 1.2 goal) | 9,946.5 um2 | `signoff` goals |
| Power in the virus, SS | at most 172 mW (release 1.2 goal) | 170.1 mW (124.2 mW of it the SRAMs' estimate; leakage 1.32 mW) | `signoff` power, goals |
| Static IR drop at simulated power | 2.4% | 1.35% VDD (8.52 mV), 1.46% VSS (9.21 mV), both at SRAM pins | `signoff` ir |
| Logic cells, spares apart | at most 68,000 (the flow's own bound) | 67,559; SLVT 1.0%; aspect 1.3004 | `scripts/check_cells.py` |
| DRC, LVS, routing | clean | 0 DRC markers, 0 router violations, routing 6 of 6 | `signoff` drc, lvs, routing |
| Scan, four-state, BIST on the final netlist, BIST crossing | pass | pass; 1,781 hold cells | `make scan-sim`, `xcheck`, `xcheck-netlist`, `bist-netlist`, `bist-crossing` |

## Status

Closed:

- The specification and interface (doc/), the reference model and the Murphi models of the
  ordering rules (model/), the full-size RTL of every unit (rtl/), the self-checking testbench
  (tb/), the constraints for the `func`, `shift` and `bist` modes (constraints/), and the flow from
  synthesis to GDS and the hand-off views (flow/, mk/).
- The closure of the power-virus IR hot spots. Run ir-3 listed the ten worst spots of each rail of
  run route-4 with their causes, and the grid (M5 pairs every 2.7 um, the core's M6 to 0.5 um of
  the macros) and the split H-tree buffer removed the clock-buffer spots: in run route-8 both rails
  peak at SRAM pins (8.57 mV VDD, 9.25 mV VSS, against 11.7 and 11.1 mV at a clock buffer in run
  route-4), and the old spots in channel B read 6.50 and 5.71 mV.
- The one-piece `make signoff` from an empty build folder (run route-8), with the lock and the
  outline goal in place, SIGNOFF PASS and every own check passed.
- The hand-off: `make handoff` builds GDS, LEF, Liberty at SS, TT and FF (one corner a session),
  both netlists, SPEF per corner and a self-contained SDC per mode; the LEF and Liberty files of
  releases 1.0 and 1.1 were committed at their commits and judged by `[[rebuilt]]`, and HEAD keeps
  the LEF, which release 1.2 must equal; the view check and the BIST simulation on
  the final netlist pass (runs route-8 and bist-2); the IR maps and the integration notes
  (doc/integration.rst) come from run route-8.
- CI passes in a clean clone with an empty HOME: commit f876d7d, 7 passed, 0 failed, about 22
  minutes (earlier: f2f30bf with `signoff/pending` emptied, d92afd3 and 615ce2c). Later commits
  change only the README.
- ECO 1's design: the age rule in the specification and interface (doc/spec.rst, Write age limit;
  doc/interface.rst, Write completion), the RTL, bench, model and four-state bench changes, the
  netlist edit, its own sign-off configuration with `[frozen]` and goals, and the ECO's own checks
  in `make signoff`, all at commit ab0d41c.
- Release 1.1 is the main source: its RTL, testbench (now locked), models and four-state bench are
  what `rtl/`, `tb/`, `model/` and `tests/` hold, the age logic's checks run under plain names
  (`make model`, `make mutant-proof`, `make xcheck-netlist`), and `signoff/vesoul_rf.toml` judges it
  with the write-wait goal. HEAD keeps no configuration or target of release 1.0 or ECO 1.
- The interface and integration notes state the boundary cases of a start at the end of a core
  reset, `req_ready`'s promise, a later write's bound behind an earlier one, `BUSY`'s bound of ten
  `apb_clk` cycles after `test_bist_done`, a core reset between the end of an APB run and the fall
  of `BUSY`, and the start of a conflict-free stream (doc/interface.rst, doc/integration.rst).
- Release 1.1: the one-piece `make signoff` from an empty build folder at commit ab0d41c (run
  eco1-2) gave SIGNOFF PASS on both configurations with every own check passed, and `signoff run
  --release` on the ECO configuration passed with nothing open. The age-limit weakness of release
  1.0 is closed in release 1.1.

- `make bist-netlist` folds the SDF paths of inputs that share a net (the spare cells' tied inputs);
  on the final netlists of runs route-12 and route-13 it passed at SS and FF with no SDF error
  (run route-11 had 1,530).

- The BIST result crossing mend (commit 672b28f): in the RTL, its constraints comment and crossing
  entry, tested at RTL (`make bist-crossing`: 1,099 cases, 0 misses; the controller before the
  mend and the mutants check's one new survivor both fail it; run bist-crossing-1), and laid out
  and signed off by run route-13 (runs/route-13.rst; table above): `make signoff` in the run's
  clone at f2f30bf gave SIGNOFF PASS (29 passed, goals 13 of 13) and passed every own check, with
  67,559 logic cells against the flow's bound of 68,000. Run route-12, the same RTL with the flow
  before commit 767a0cb, passed `signoff run` but had 68,057 logic cells: the area recovery at
  global route left 5,064 slew pins that the first ECO round repaired with 480 buffers (design
  review row E6). From 767a0cb global route gives those drivers their earlier masters back; in
  run route-13 detailed route left 20 slew pins and the four ECO rounds added 55 cells.

RTL freeze: the RTL was frozen at commit 44fb2a6, the RTL of every run from place-4 to route-8.
It has changed twice since: the write age limit of release 1.1, and the mend of the BIST result
crossing at commit 672b28f (`rtl/rf_mbist.v`, design review row B1, from a failing test). A later
RTL change needs a reason from a report, a review or a failing test, written in its commit.

Open (`signoff/pending` is empty; no sign-off item has been judged as failing on HEAD).

- Run route-13 is not one piece from an empty build folder: its stages to the clock trees were
  kept from run route-12 (their inputs are the same), and its stages ran over two sessions through
  the same `make signoff` with the build folder linked back. Its hand-off views are not committed,
  since release 1.2 is paused.
- The skew: the ECO rounds reroute nets near changed cells, clock nets among them (row E5). Stage
  `6_skew` repairs the skew afterwards by threshold swaps in the cells' footprints; the cause
  stays.
- A whole `make signoff` (build, then sign-off and the own checks) takes longer than one working
  session here: in run route-13 global route took 31 min, detailed route 1 h 58 min, the ECO
  rounds 2 h 6 min and `signoff run` 1 h 16 min (run route-12: 3 h 20 min of ECO rounds, 2 h
  19 min of `signoff run`). It must start at the beginning of a session, or be carried in
  stages whose build folder survives between sessions.
- Release 1.2 is paused: its Liberty views and spare list were removed from `views/` with their
  `[[rebuilt]]` entries (they were built from route-11's database of the RTL before the mend), and
  its goals stay in `signoff/vesoul_rf.toml`. Open for it: the hand-off views of a signed-off
  database of HEAD's RTL (run route-13's is one) committed with their `[[rebuilt]]` entries,
  `signoff run --release`, the integration notes' figures and the design review rows H1 to H4's
  final parts.

These are the weaknesses we know of:

- The slew restore after the area recovery at global route gives a driver back its whole earlier
  master, where a step between the two sizes might have served; on route-12's tree database it
  gave back 91 of the 196 um2 recovered. Its error path (a pin that the database does not hold)
  stopped trial 2 of run route-13 before the names were escaped.

- The timing ECO's route reroutes clock nets that lie near a changed cell, with the router's own
  result in place of the tree's route; stage `6_skew` repairs the skew afterwards by threshold
  swaps and does not remove the cause. Its failing branch (skew over 80 ps after the swaps) has
  not been seen to fail.
- A build folder is bound to the path of its clone: the synthesis stamp holds absolute paths, so
  a copy of the build folder under another clone rebuilds from synthesis.

- `make bist-crossing` runs the RTL in Verilator, two-state and with no delays: it judges a load of
  the results by its distance from their last change (one `core_clk` period) and does not model a
  synchronizer's metastability or the netlist's delays. A core reset that cuts an `ack` is no longer
  possible in the mended design, which is what it relies on; no gate-level run of it exists yet.
- `ack` in the BIST controller has no reset of its own: after power-up it is unknown until the APB
  reset has cleared the request and the core has seen that (a few cycles of each clock, inside the
  resets' required length). The four-state checks of the RTL and the synthesized netlist pass.

- In releases 1.0 and 1.1 the ECO's rounds do not stop when a round changes nothing (design review
  row E4); release 1.2's flow stops them (run route-10: the fourth round changed no cell and was
  the last). In run route-8
  the fourth round found nothing over a limit, but one pin was closer than the ECO's 5% margin, the
  margin repair changed no cell, and two further idle rounds ran (9 minutes); the log's last line
  then wrongly says the last result went unchecked. That pin, the scan-enable input of a clone of
  write slot 3's clock gate, stays at 315.8 ps of slew at FF against 320 in release 1.0.
- Nets that the ECO itself creates are timed without wire until the next round, since the repair
  reads the extracted SPEF (row E3). Run route-8 needed four rounds; a round limit of 6 leaves two
  in hand.
- In release 1.0 a write with no age limit can wait while reads of other rows keep its bank busy.
  Values at the ports stay correct, but a core reset can drop such a write long after its
  acceptance (doc/spec.rst, ordering model). Release 1.1 closes this; release 1.0 keeps it.
- Design review row W2 (an aged write must still wait for a read of its row accepted at the same
  edge) has not been reached at the ports, and its unreachability is not proved. The request queue
  holds four requests and sets drain in order, so the read is issued before the write ages in every
  case we found, but the margin is smaller than this README stated before ("within ten cycles"): a
  directed stimulus held a write for 11 of the 16 edges that ageing needs, with the same-edge read
  issued 13 cycles after acceptance, and bounded model checks of the block stopped undecided (run
  mutants-eco1-1). `+test=write_age` checks the values of a same-edge read and write, and the
  pipeline model catches a variant whose aged head ignores its hold.
- Three hand mutations of the age logic pass the bench: the count and the flag each without its
  core reset, and a flag that lasts one cycle. `make mutant-proof` (run mutants-eco1-1, then named `make eco1-mutant-proof`)
  proves on the patched write buffer that the two reset mutants are equivalent at every output,
  since a core reset clears every head and the age state matters only while a head is shown. The
  one-cycle flag changes only `head_urgent`, and only while an aged head waits without committing
  in a queue that is not full. In the block that is an aged head still held by a read of its row
  (the W2 state above) or the read cycle of a partial write, whose merge cycle ignores the flag, so
  this mutant can show at the ports only through the W2 state.
- Release 1.1's 20 new scan flops went to the two chains nearest to them, which are 798 and 799
  flops long against 788 and 789, so a full load takes ten cycles more (1.3%).
- With `--seed 2` the mutants check on release 1.1's RTL drew 25 of 30 caught (26 needed); the
  eight survivors are all in release 1.0 logic (BIST, APB handshake, write-queue hold decode). The
  default draw, which sign-off uses, caught 29 of 30.
- The timing ECO's rounds ran five idle rounds in runs eco1-1 and eco1-2 (about 14 minutes), the
  fault of row E4 in release 1.1's `flow/eco_rounds.sh`.
- Release 1.2's margins in run route-10 are thin where sign-off has not yet judged them: the
  standard-cell area is 11 um2 inside its goal of 10,000 um2 and one pin's slew is 0.3% inside
  the limit, both in the flow's own figures.
- Router markers that an ECO route leaves are counted and printed (`reports/6_eco_left.txt`) but
  do not stop the flow, since those markers also judge the held nets' copies, which sign-off does
  not read; sign-off's routing and DRC checks of the final database decide (run route-9's second
  round left 10; in run route-10 the last round's route left none).
- The SRAM model treats an unknown enable as off, so the four-state checks would not show an
  unknown macro enable.
- `make model` (and `make model-trace`) has one listed miss, the same with and without the age rule: the variant in which `wb_ready` gives credit for a write that
  commits at the edge no longer starves reads, since the write decode cycle added to the RTL keeps
  the full flag low at the edge after such a commit (doc/spec.rst, pipeline model), so that negative
  check does not fail as it should. It stays in as a miss.
- One mutant survives (`rf_bank_arbiter.v:236`, line 235 before the age logic, the oldest set's countdown compared with 0 for the
  third set's drain). A third set is only granted after the oldest set has been granted, so the
  oldest countdown is never 2 while the third is issued, and no input can show the mutant. The
  mutants check passes with it.
- The cell count is above the plan: 70,626 logic cells in run route-8's final database against
  50,000 planned. The per-entry bank multiplexers of the crossbar cost about twice the estimate
  (runs/synth-1.rst), and the port buffers add about 2,000.
- The SRAMs have only a typical timing view and a 12 mW power estimate each, so paths through them,
  the power and the IR figures at their pins are estimates. DRC judges the deck's sample of 144 of
  the 720 windows, and the SRAMs have no layout in the GDS.
- The Liberty models are nominal (the timer leaves out the SDC's 5% derates) and carry only the
  late clock-to-output arc (with the derates, `req_ready` can change up to 188.8 ps earlier at SS,
  run route-8's view check). The integrator must apply on-chip variation and hold margin on these
  ports (doc/integration.rst).
- The project's own constraints source a helper from the installed sign-off tool's folder; only the
  hand-off SDCs stand alone.
- `make bist-netlist` runs in Icarus, which evaluates no setup or hold check; each conditional delay
  is folded into one value, wire delays of pins without a path of their own are dropped (up to
  75.2 ps at flop D pins at SS in run bist-2), and clock pins sample up to 7.4 ps early. Static
  timing stays the authority for the BIST paths.
- The flow's own shift-mode timing is wrong: the kit's clock gates put the condition
  `(ENA) + (!ENA * SE)` on their falling GCLK arc, so with `scan_en` at 1 the timer passes no clock
  through them. The hand-off SDC and Liberty sessions time a copy of the sequential libraries
  without that condition, as sign-off does; the flow's reports in shift mode do not.
- The ECO's route reroutes the nets within 0.5 um of its cells as well as its own, and holds every
  other net as fixed shapes; the copy to fixed shapes has no check of its own beyond the digest
  that shows each held net unchanged. The final database has no router pin-access catalog.
- The bench's idle-bank count relies on the earliest cycle in which a write can use its bank, since
  the ports do not show it. `make model-trace` compares `wb_ready` and `req_ready` with the cycle
  model at every edge outside core resets in eight `+test=random` runs (56,207 edges, no
  difference); BIST holds and edges in a core reset are not compared.

## Using the repository

Tools: the machine's `signoff` command, which is the project's sign-off and is required;
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform; Yosys; Verilator;
Icarus Verilog; KLayout; Python 3; `patch`. `make model` also needs rumur (Debian
package `rumur`), `make mutant-proof` SymbiYosys with Yices, and
`scripts/ir_map.py` needs matplotlib. The stages take `THREADS` (default 4); runs route-3 to
route-8 used 12, and a stage repeats exactly only at the same count (run route-8, on another
machine, repeated run route-7's figures through detailed route and the first three ECO rounds). Each stage writes its wall
time and peak memory beside its log (`build/flow/logs/NAME.time`).

The test command is `make ci`. It runs the lock, design, bench, coverage and mutants checks of
`signoff`, the flow to global placement (which fails on an unconstrained endpoint, an SDC name that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan check, the four-state reset check, and the BIST result crossing
test with its planted faults (`make bist-crossing`, `make bist-crossing-negative`). `.ci/run`
calls it. In a clean clone with an empty HOME at commit 615ce2c it passed, 7 passed and 0 failed,
in about 25 minutes at `nice -n 10` beside flow runs. The commits after 615ce2c change only
documents and run records.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench` | `signoff` lock, design and bench checks only |
| `make synth floorplan pdn place` | the flow stages to placement, each writing its database under `build/flow/` |
| `make cts grt route recover eco skew final` | clock tree, global route with repair and area recovery, detailed route and fill, Vt recovery, timing ECO rounds, clock skew repair by threshold swaps of clock cells (stage `6_skew`), final database and parasitics |
| `make gds views final-picture` | GDS, Liberty and LEF views, and the layout picture of the final database |
| `make handoff` | every hand-off view from the final database into `build/handoff/` (doc/integration.rst); `make handoff-commit` copies the LEF, the Liberty files and the spare list into `views/` |
| `make view-check` | each hand-off Liberty against flat timing of the final database at its corner, and the pins of LEF, Liberty and netlist (`make view-check-negative` shows it failing on planted faults) |
| `make bist-netlist` | memory BIST from APB, from the test port and with a stuck SRAM bit, on the routed netlist with SDF delays at SS and FF (12 minutes in run route-8) |
| `make signoff` | release 1.2 from a clean checkout: the flow to GDS and the hand-off views, then beside each other `signoff run` and the own checks, and a summary (outside CI; `SIGNOFF_ARGS` passes options such as `-j 12`, `OWN_THREADS` (default 4) the own checks' threads) |
| `make release-1.0`, `make release-1.1` | an earlier release rebuilt and judged by its own `make signoff` in a worktree of its commit under `build/releases/` |
| `make mutant-proof` | model checks (SymbiYosys, Yices) of the write buffer against three hand mutants of its age logic and a bad one that must fail (18 minutes at four processes in run mutants-eco1-1, outside CI) |
| `make xcheck-netlist` | four-state reset check with an aged head on a gate netlist (`XCHECK_NETLIST`, by default the final one) |
| `make clock-report` | `core_clk` insertion and skew at SS and FF, against 350 ps and 80 ps |
| `make check-cells` | SLVT share, utilization and outline of a database, with the spare cells counted apart |
| `make check-spares`, `make check-spares-negative` | the spare groups of the final database (count, pitch, ties, nothing else connected), and the same check failing on a planted spare wired into the logic |
| `make spare-list` | the hand-off list of spare groups and cells (`build/handoff/vesoul_rf_spares.csv`) |
| `make hold-count` | hold cells of a database (`HOLD_DB`) by the class of the pins they drive; `HOLD_MAX` fails a larger count |
| `make power-groups` | power-virus power at SS by group of cells, the virus run made again on the database's netlist (10 minutes, outside CI) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make bist-crossing` | the whole block in Verilator with a failing macro and a core reset swept over the end of an APB BIST run, at 12 `apb_clk` phases: every APB load of the results at least a `core_clk` period after their last change, and the right `BIST_STATUS` (about 25 s) |
| `make bist-crossing-negative` | the same test on the controller before its mend and on the mutants check's survivor in it (`tests/bist_crossing/*.patch`); each must fail |
| `make scan-sim` | shift through all 17 scan chains of the placed netlist (outside CI, about 3 minutes) |
| `make model` | cycle-model figures and the Murphi runs, with the age rule (outside CI) |
| `make model-trace` | the bench's traces against the cycle model, edge for edge, with the age rule |
| `make run-record RECORD=NAME` | after `make signoff`: the IR maps of both rails, the hot-spot, bump and strap tables, and the stage times, as `runs/NAME*` |

Detailed routing stops after `DROUTE_END_ITER` passes (default 30) and then routes the nets named
in its markers again in up to `ROUTE_MEND_ROUNDS` rounds (default 3); `flow/route_resume.tcl`
restarts that from the router's saved database. A router run that stops on DRT-1231 (a pin without
access point) is started again with that pin's net unrouted, up to four times. The main detailed
route repeats its first passes over the whole die and needs up to 40 GB (40 min 31 s in run
route-8 at 12 threads). `ECO` selects the timing ECO on the routed database: `repair` (default) or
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
| `views/` | the LEF, the same for releases 1.0, 1.1 and the main source |
| `runs/` | the table of runs, run records and pictures |
| `scripts/`, `tests/` | the project's own checks |
