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

The RTL was frozen at commit 8aed42f. It changed at commit 21701e9 for three
defects that failing tests showed (a beat with two jobs for a pool with 255
or 256 words armed stopped the submission link, a stream of set-ups held a
completion out, and a signed index kept releases from four pools under IEEE
1800 rules), and at commit a0eae84 so that synthesis keeps the flops of
two arrays under the RTL's names (runs/release_8.rst). The bench, unit tests,
protocol models and `signoff run --only lock,design,bench,coverage,mutants`
pass on it (bench 16 of 16, coverage 3 of 3, mutants 28 of 30).

The figures below are those of run release-10 (runs/release_10.rst), one
`make signoff` from a fresh clone of commit a7a5669 (RTL of a0eae84) into an
empty build folder, on 15 threads in 3 h 13 min. Its `signoff run` ended
**SIGNOFF PASS abacus_wss: 27 passed** (runs/signoff.csv), and all 15 steps
of `make signoff` passed, the project's own checks among them. The commits
after a7a5669 change only documents, run records, the layout picture, the
dependency model, signoff/pending, runs/signoff.csv and a comment in
flow/config.mk. All runs are in runs/runs.rst.
Figures that pass through the SRAMs, and power and IR drop, are estimates,
because the macros have a typical timing view only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | +6.0 ps at sign-off (+11.1 ps at global route) | release-10 |
| Hold at FF | met, 8 ps uncertainty | +5.5 ps at sign-off (+27.7 ps at SS; +10.0 ps at global route) | release-10 |
| clk_cfg | 425 MHz, edge-aligned, synchronous | timed with clk_core in one SDC; mean arrivals at the registers 341.3 (clk_core) and 378.4 ps (clk_cfg) at SS | release-10 |
| Scan shift | 100 MHz | setup +4.58 ns and hold +5.5 ps in shift mode at sign-off; `make scan-sim` passes all 16 chains | release-10 |
| Clock slew at TT | 60 ps (sign-off's ASAP7 bar) | 35.7 ps, clocks check passed | release-10 |
| Signal slew | Liberty limits (0.32 ns) | 271.3 ps worst; electrical check passed, 13 of 13 items | release-10 |
| Port register skew at SS | sign-off's bar, 58.8 ps on clk_core | 37.8 ps on clk_core (2,504 port registers), 3.2 ps on clk_cfg | release-10 |
| Hold buffers | about 3% of cells at most | 2,188 cells, 3.02% of 72,556 at global route | release-10 |
| Cell count | about 50,000, head-cache depth 8 to 16 | 56,602 logic cells at depth 8, buffers and ties aside; 72,556 at global route | release-10 |
| Outline | 1.4:1, long edges north and south, fixed at RTL freeze | die 206.03 x 147.17 um (30,320.5 um2), core 200.39 x 142.83 um, fixed | flow-d8 |
| Starting utilization | 52% | 52.1% at the floorplan; 58.4% at sign-off | flow-d8, release-10 |
| Placement density | no crowded bins | densest 10 x 10 um bin 69.5%, none over 70% at global route | release-10 |
| SLVT share | at most 28% of cells | 6.8% at global route | release-10 |
| Edges | submission and completion north, dispatch south in cluster order, AXI and scan west | held by `make flow-check` on the final database | release-10 |
| Routing | no overflow before detailed route, no violation after | 0 overflow at global route; 0 violations after detailed route (78 min on 15 threads) and after the ECO route (first attempt) | release-10 |
| DRC, LVS | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7 | release-10 |
| RTL against the final netlist | matches (sign-off's rtl check) | passed; 52 of 37,174 points rest on random cycles | release-10 |
| Static IR drop | 3% per rail, 1.5 mW per SRAM | 1.37% VDD, 1.52% VSS (estimate) | release-10 |
| Power on the workload | reported | 52.6 mW (estimate) | release-10 |
| Pool throughput | `pool_ops_per_kcycle` at least 1000 | 1000 | bench test=workload |
| Steal latency | at most 6 cycles | 6 | bench test=workload |
| Release latency | at most 6 cycles | 6 | bench test=workload |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | release-10 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | release-10 |
| RC fit | global-route estimate of the 500 worst paths within 5% of extraction | 500 of 500, ratio 0.9581 to 1.0331 (doc/rc_fit.rst) | release-10 |
| Stage margins | set from the measured drop to the next stage | applied: 60 ps at placement with 60 more on clock-gate enables, 60 at the clock tree, 10 at global route; drops from the end of one stage to the start of the next stage's repair: placement to clock tree 76.9 ps, clock tree to global route 74.5 ps, global route to the routed and extracted database 5.8 ps (doc/rc_fit.rst) | release-10 |
| Hold margins | set from the measured drop from global route to extraction | 15 ps at register D pins and ports, 22 at SRAM inputs, 10 at scan links; largest drops 11.21, 14.75 and 5.57 ps (doc/plan.rst, Hold repair) | release-10 |
| Scan chains | 16, none mixing domains, longest within 10% of its domain's mean | 15 of 785 or 786 on clk_core, 1 of 104 on clk_cfg, linked again leaf by leaf after the tree | release-10 |

## Status

Signed off: run release-10 (release 1.2), one `make signoff` of commit
a7a5669 from a clean checkout, gave SIGNOFF PASS (27 passed) and passed all
of the project's own checks, and signoff/pending is empty. One target of the
table is still missed: the hold cells are 3.02% of the cells at global route,
just above the 3% at which the block counts as unfinished. That and the other
items below stay open.

Closed:
- Specification, plan, review table and both Murphi models (`make model`).
- RTL freeze, with tests that fail before the fix for each of the three
  defects fixed since. The outline is fixed in flow/config.mk and is a locked
  goal (die area at most 30,320.5 um2).
- The bench passes all 12 runs on RTL. Five of them (`test=cases`, the three
  reset runs and the second random run, seeds 21, 7, 8, 9 and 2) start from a
  random state, every flop and every SRAM word drawn from the run's seed, and
  apply the resets at their minimum length alone, overlapping and together.
  Together they fall in the second clk_core cycle of clk_cfg in `reset_both`
  and in the first in the random run, and each run fails on the other phase.
  `test=cases` then repeats them from a state built by random port traffic. The
  reset sweeps across the register transfers between the clocks fail unless the
  reset falls in both clk_core cycles of a clk_cfg cycle.
- Every check of `signoff run` on release-10's routed database (27 passed),
  with setup and hold in both modes at SS, TT and FF, clock and signal slew,
  DRC, LVS, IR drop, gatesim, equivalence, coverage and mutants.
- The project's own checks, each seen to fail on a bad input: the four-state
  Icarus run, the floorplan and scan targets, the scan shift simulation, the RC
  comparison, the hold margins, the feed points, and the views check
  (`make views-check`, `make views-check-fails`).
- The RC comparison: 500 of 500 paths within 5% in release-10, each timed
  from the startpoint of its extracted path (doc/rc_fit.rst).
- Hold margins by three classes of end, each above its largest drop in
  release-9 and release-10 (runs/margins_1.rst).
- Clock slew at TT: 35.7 ps against 60 in release-10, with each leaf buffer
  of the clock tree held at the middle of its loads (runs/clock_leaf_1.rst).
- The block is flat, so flat timing across a hierarchy does not apply.
- CI runs the flow and the function checks side by side, and passed in 797 s
  on the landing of commit ef1e408, within its aim of 20 minutes.

Open:
- Hold cells are 3.02% of the cells at global route in release-10 (2,188 of
  72,556), just above the 3% at which the block counts as unfinished. The
  22 ps margin on SRAM inputs added 175 of them against release-9 (2.8%).
  Trial hold-3 (runs/hold_3.rst), with margins of 13 and 20 ps on register
  ends and SRAM inputs, gave 2.8% and extracted drops under those margins,
  but without an ECO or sign-off run, so the flow keeps 15 and 22 ps.
- The placement repair ends short of its 60 ps margin (+20.2 ps), and the
  drop to the built tree was 76.9 ps in release-9 and release-10. The
  clock-tree stage dropped 74.5 ps against its 60 ps margin in release-10
  (37.4 ps in release-9), on one path of the dependency bank's write data.
  The next stage's repair recovered each drop.
- A set-up waits in the input buffer for as long as either completion link
  holds a completion for its bank, so a steady completion stream to one bank
  holds set-ups to that bank, and the beats behind them, for as long as it
  lasts. The specification gives no bound for that wait. The dependency model
  cannot show it, because its links hold one completion each.
- The full dependency model with set-up counts 1 and 2 does not finish within
  the 300 s limit, so the model arms words with the largest count only.
- The ECO route ended with 0 violations only on its second attempt in
  release-7 and release-8, each time after an M2 short between a new and a
  held net (release-10's passed in its first). Release-6's route left one M3 corner spacing that the detailed
  router did not count, and the flow has no check of its own after the ECO route
  (a window `check_drc` reports artefacts on gcell boundaries, and a
  full-die check needs about 42 GB).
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
