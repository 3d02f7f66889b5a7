# Abacus-WSS

Abacus-WSS is the work-stealing job scheduler of one accelerator complex of the
DPU. It takes chained job segments from the host queue manager, keeps them in
eight 256-entry deques (one for each engine pool, each in a 256x64 SRAM with its
oldest entries cached in flops), lets idle pools steal from the most loaded one
through an 8x8 64-bit crossbar, releases dependent stages from 256 counter
words in two 128x64 register-file banks, and hands jobs to eight engine
clusters. It is one flat block, `abacus_wss`, on the ASAP7 kit at 850 MHz.

![routed layout](doc/layout_routed.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, resets) with [doc/plan.rst](doc/plan.rst) (units, clocks, sizes,
floorplan, power, stage margins, RTL freeze). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst), and what the chip needs
around the block in [doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL was frozen at commit 8aed42f and has changed once since, at commit
21701e9, for three defects that failing tests showed: a beat with two jobs
for a pool with 255 or 256 words armed stopped the submission link, a stream
of set-ups held a completion out, and a signed index kept releases from four
pools under IEEE 1800 rules (runs/release_8.rst). The RTL, bench, unit tests,
protocol models and `signoff run --only lock,design,bench,coverage,mutants`
pass on it (bench 16 of 16, coverage 3 of 3, mutants 28 of 30).

The current RTL is not yet laid out and signed off. Its layout, run
release-8, is one `make signoff` from a fresh clone into an empty build
folder, and runs/release_8.rst records how far it has come.

The figures below are of the RTL at 8aed42f. Release 1.1 is run release-3
(runs/release_3.rst): one `make signoff` from a fresh clone of commit e689374,
start to end, which ended **SIGNOFF PASS abacus_wss: 27 passed**, with 12 of
the 13 steps of `make signoff` passing and the RC comparison failing on 5 of
500 paths. Run release-7 (runs/release_7.rst, commit 358dbdb) later gave
**SIGNOFF PASS abacus_wss: 27 passed** on its ECO database, in a second
`signoff run` after a stale pending row was removed (runs/signoff.csv), with
func setup at SS +7.3 ps, hold at FF +4.6 ps and clock slew at TT 34.5 ps.
The runs between them are in runs/runs.rst.
Figures that pass through the SRAMs, and power and IR drop, are estimates,
because the macros have a typical timing view only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | +15.5 ps at sign-off (+13.0 ps at global route) | release-3 |
| Hold at FF | met, 8 ps uncertainty | +6.6 ps at sign-off (+14.9 ps at global route) | release-3 |
| clk_cfg | 425 MHz, edge-aligned, synchronous | timed with clk_core in one SDC; mean arrivals at the port registers 386.6 and 421.8 ps at SS | release-3 |
| Scan shift | 100 MHz | setup +4.61 ns and hold +6.6 ps in shift mode at sign-off; `make scan-sim` passes all 16 chains | release-3 |
| Clock slew at TT | 60 ps (sign-off's ASAP7 bar) | 52.4 ps, clocks check passed (release-3); 64.8 ps on 5 sinks of one gated leaf (release-4); 34.6 ps with the leaf buffers at the middle of their loads, clocks check passed but for its stale pending row (release-6, commit 1542529) | release-3, release-4, release-6 |
| Signal slew | Liberty limits (0.32 ns) | 307.4 ps worst; electrical check passed, 13 of 13 items | release-3 |
| Clock insertion delay at SS | gated and free registers together | registers 414.4 to 462.6 ps (spread 48.2 ps) after the tree; gate branch means -9.2 to +13.6 ps from the free mean | release-3 |
| Hold buffers | about 3% of cells at most | 2,021 cells, 2.8% of 72,508 at global route (2,536, 3.5%, in release-3) | release-4 |
| Cell count | about 50,000, head-cache depth 8 to 16 | 56,674 logic cells at depth 8, buffers and ties aside; 73,025 at global route | trial-depth, release-3 |
| Outline | 1.4:1, long edges north and south, fixed at RTL freeze | die 206.03 x 147.17 um (30,320.5 um2), core 200.39 x 142.83 um, fixed | flow-d8 |
| Starting utilization | 52% | 52.1% at the floorplan; 58.6% at global route | flow-d8, release-3 |
| Placement density | no crowded bins | densest 10 x 10 um bin 69.7%, none over 70% at global route | release-3 |
| SLVT share | at most 28% of cells | 6.6% | release-3 |
| Edges | submission and completion north, dispatch south in cluster order, AXI and scan west | held by `make flow-check` | flow-d8 |
| Routing | no overflow before detailed route, no violation after | 0 overflow at global route; 0 violations after detailed route, 71 min on 12 threads | release-3 |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7 | release-3 |
| Static IR drop | 3% per rail, 1.5 mW per SRAM | 1.37% VDD, 1.53% VSS (estimate) | release-3 |
| Power on the workload | reported | 53.2 mW (estimate) | release-3 |
| Pool throughput | `pool_ops_per_kcycle` at least 1000 | 1000 | bench test=workload |
| Steal latency | at most 6 cycles | 6 | bench test=workload |
| Release latency | at most 6 cycles | 6 | bench test=workload |
| Coverage | 90% of lines and branches | passed | release-3 |
| Mutants | 26 of 30, 14 of 20 in control logic | passed (28 of 30, 20 of 20) | release-3 |
| RC fit | global-route estimate of the 500 worst paths within 5% of extraction | 495 of 500 in release-3 (the 5 ready ports behind the reset gate, +6.0 to +7.3%); 497 of 500 in release-4 (the 3 AXI ready ports, +7.9 to +8.8%) (doc/rc_fit.rst) | release-3, release-4 |
| Stage margins | set from the measured drop to the next stage | applied: 60 ps at placement with 60 more on clock-gate enables, 60 at the clock tree, 10 at global route; drops from the end of one stage to the start of the next stage's repair: placement to clock tree 74.9 ps, clock tree to global route 51.6 ps, global route to the routed and extracted database -2.1 ps | release-3 |
| Scan chains | 16, none mixing domains, longest within 10% of its domain's mean | 15 of 784 or 785 on clk_core, 1 of 104 on clk_cfg, linked again leaf by leaf after the tree | release-3 |

## Status

Signed off: the RTL at 8aed42f, by release 1.1 (run release-3) and by run
release-7's database. Not signed off: the current RTL (commit 21701e9),
whose layout is run release-8.

Closed:
- Specification, plan, review table and both Murphi models (`make model`).
- RTL freeze at commit 8aed42f, and one change since at commit 21701e9, each
  of its three defects with tests that fail before it. The outline is fixed
  in flow/config.mk and is a locked goal (die area at most 30,320.5 um2).
- The bench passes all 12 runs on RTL. Five of them (`test=cases`, the three
  reset runs and the second random run, seeds 21, 7, 8, 9 and 2) start from a
  random state, every flop and every SRAM word drawn from the run's seed, and
  apply the resets at their minimum length alone, overlapping and together.
  Together they fall in the second clk_core cycle of clk_cfg in `reset_both`
  and in the first in the random run, and each run fails on the other phase.
  `test=cases` then repeats them from a state built by random port traffic. The
  reset sweeps across the register transfers between the clocks fail unless the
  reset falls in both clk_core cycles of a clk_cfg cycle.
- Every check of `signoff run` on release-3's routed database (27 passed),
  with setup and hold in both modes at SS, TT and FF, clock and signal slew,
  DRC, LVS, IR drop, gatesim, equivalence, coverage and mutants.
- The reset-pin artefact of the flow's SDC is gone: release-3's global route
  reads its real worst path.
- The project's own checks, each seen to fail on a bad input: the four-state
  Icarus run, the floorplan and scan targets, the scan shift simulation, the RC
  comparison, the feed points, and the views check (`make views-check`,
  `make views-check-fails`).
- Clock slew at TT: 34.5 ps against 60 in release-7, with each leaf buffer
  of the clock tree held at the middle of its loads (runs/clock_leaf_1.rst).
- The block is flat, so flat timing across a hierarchy does not apply.

Open:
- Layout and sign-off of the current RTL (run release-8).
- A set-up waits in the input buffer for as long as either completion link
  holds a completion for its bank, so a steady completion stream to one bank
  holds set-ups to that bank, and the beats behind them, for as long as it
  lasts. The specification gives no bound for that wait. The dependency model
  cannot show it, because its links hold one completion each.
- The dependency model serves link 0 ahead of link 1 in every cycle, while
  the RTL gives a link 1 completion that lost its bank to link 0 the bank in
  the next cycle, so the model's bound on the wait at a link's head holds for
  its own order only.
- The full dependency model with set-up counts 1 and 2 does not finish within
  the 300 s limit, so the model arms words with the largest count only.
- Release-7's ECO route ended with 0 violations only on its second attempt.
  Release-6's route left one M3 corner spacing that the detailed router did
  not count, and the flow has no check of its own after the ECO route
  (a window `check_drc` reports artefacts on gcell boundaries, and a
  full-die check needs about 42 GB).
- RC fit: 3 of the 500 worst paths lie outside 5% of extraction in release-4,
  the AXI ready outputs behind the reset gate, and 5 in release-6, with
  `cpl0_ready` and `cpl1_ready` back at +6.3% (row `rc_fit` in
  signoff/pending). Three attempts are recorded in doc/rc_fit.rst: the
  per-layer fit (5 outside in release-1 to release-3), the fit made again on
  release-3's own database (5 outside), and a clock buffer at the `clk_core`
  pin, which brought `cpl0_ready` and `cpl1_ready` inside (3 outside). The
  estimate overstates the wire capacitance of nets along the west die edge
  and the pin stubs of short nets, and no per-layer value can follow that.
- Hold cells are 2.7% of the cells at global route in release-7, under the 3%
  at which the block counts as unfinished, after hold repair by endpoint class
  (runs/hold_2.rst). Release 1.1 itself has 3.5%.
- The ECO route can stop on DRT-1231 in any pass, on pins of nets it did not
  touch. In release-4 the ECO had real edits (ten slew violations on two nets of
  fanout 32, whose extracted slew is 40% above the estimate), stopped once on
  DRT-1231 in its third pass and passed on the second attempt with 0
  violations, 35 minutes later.
- Not every port is registered directly, against the plan: the six ready
  outputs are a flop ANDed with the synchronized reset (combinational from the
  reset pins with `test_mode` at 1), `sub_valid`, `disp_ready` and the AXI
  inputs pass logic before their first flop, and the AXI write address, data
  and strobes are never captured (doc/integration.rst, Port registers). The
  port budgets are timed and met as the ports are.
- The two surviving mutants (28 of 30 caught) are proved equivalent by
  `make formal` (doc/formal.rst), but the proof for pool 6's SRAM write
  enable stuck at 1 assumes that a pool never counts more than 256 entries,
  which rests on the submission unit's admission check and is not proved.
- The grant that waits for a refill (a protocol-model case) cannot be reached
  from the ports (tests/cases/deque_grant_waits_for_refill.rst gives the
  reason). The bench drives the nearest state, and the pool's unit test covers
  the case itself.
- The steal and release latencies are exactly at their bound of 6 cycles.
- CI runs the flow and the function checks side by side. It passed in 1,200 s
  on the last landing before the RTL change, at its aim of 20 minutes.
- The SRAM timing views are typical only, and sign-off derates them by 10%.

## Use

Tools needed: the `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with
the asap7 platform at `$FLOW_HOME`, rumur for `make model`, and SymbiYosys
with Yices for `make formal`.

| Command | What it does |
|---|---|
| `make check` | The test command, as CI runs it: bench and unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make test` | Bench runs and unit tests only |
| `make model` | Both Murphi protocol models (outside CI) |
| `make formal`, `make formal-fails` | Proofs that the two surviving mutants are equivalent, and the same checks failing on wrong inputs (outside CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The flow, stage by stage, in `build/flow` |
| `make eco` | The timing ECO on the routed database, as the variant `eco`; it routes only the nets it touched (`make final` runs it) |
| `make views`, `make views-check` | The hand-off views in `build/views`, and their check against the block's ports |
| `make scan-sim`, `make rc-fit`, `make rc-compare`, `make stage-margins`, `make hold-margins` | The scan shift simulation, the RC fit and its 500-path comparison, the stage-margin table, the hold drop by endpoint class beside its margin |
| `make signoff` | Everything from a clean checkout to GDS, then the full `signoff run` and each of the project's own checks, counted; only `SIGNOFF PASS` in its log is a sign-off |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | Behavioural models of the two kit macros, written from their LEF and Liberty |
| tb/, model/ | Top-level bench and its transaction-level reference model |
| tests/ | Unit tests, test cases and their inputs, formal proofs of the surviving mutants |
| constraints/ | SDC for the func and shift modes |
| flow/, mk/ | Tcl flow library on OpenROAD-flow-scripts and the make fragments |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, the locked limits and the list of open items |
| runs/ | Table of runs and a record of each run that decided something |
| doc/ | Specification, plan, review and integration notes |
