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

The RTL is frozen at commit 8aed42f. The flow figures come from the runs named
(runs/runs.rst), all on that RTL; the routed database is route-b's, routed from
flow-d8's global-route database (flow library of 8aed42f) and finished with the
finish stage of commit 75c8969, and the outline fixed at commit 10836c6 gives a
byte-identical floorplan. The bench is that of commit bc740d9. Figures that pass through the
SRAMs, and power and IR drop, are estimates, because the macros have a typical
timing view only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | WNS -9.7 ps on 2 endpoints (TNS -15.6 ps), +116 ps at TT; listed in signoff/pending | signoff-1 |
| Hold at FF | met, 8 ps uncertainty | +8.7 ps (func mode at FF) | signoff-1 |
| clk_cfg | 425 MHz, edge-aligned, synchronous | timed with clk_core in one SDC; port-register skew 30.2 ps, passed | signoff-1 |
| Scan shift | 100 MHz | setup +4.65 ns at SS; hold -62.4 ps on the two reset synchronizers (listed) | signoff-1 |
| Clock slew at TT | 60 ps (sign-off's ASAP7 bar) | 68.6 ps on 8 completion capture flops (listed) | signoff-1 |
| Cell count | about 50,000, head-cache depth 8 to 16 | 56,674 logic cells at depth 8 (66,116 at 12), buffers and ties aside; 79,845 placed | trial-depth, signoff-1 |
| Outline | 1.4:1, long edges north and south, fixed at RTL freeze | die 206.03 x 147.17 um, core 200.39 x 142.83 um (1.40:1), fixed | flow-d8 |
| Starting utilization | 52% | 52.1% at the floorplan; 61.4% routed | flow-d8, signoff-1 |
| SLVT share | at most 28% of cells | 5.2% | flow-d8 |
| Edges | submission and completion north, dispatch south in cluster order, AXI and scan west | held by `make flow-check` | flow-d8 |
| Routing | no overflow before detailed route, no violation after | 0 overflow; 0 router markers after 5 passes | flow-d8, route-b |
| DRC, LVS | no class of error beyond a stock block's | 0 DRC violations outside the stock rules, LVS 7 of 7 | signoff-1 |
| Static IR drop | 3% per rail, 1.5 mW per SRAM | 1.51% (estimate) | signoff-1 |
| Power on the workload | reported | 52.2 mW, 44.1 of it in the macros (estimate) | signoff-1 |
| Pool throughput | `pool_ops_per_kcycle` at least 1000 | 1000 | bench test=workload |
| Steal latency | at most 6 cycles | 6 | bench test=workload |
| Release latency | at most 6 cycles | 6 | bench test=workload |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | signoff-1 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | signoff-1 |
| RC fit | global-route estimate of the 500 worst paths within 5% of extraction | 496 of 500 within 5% with the fitted values (0.973 to 1.077), 496 with the kit's (0.972 to 1.091) | route-b |
| Stage margins | set from the measured drop to the next stage | drops measured: 121, 63 and 10 ps (doc/plan.rst); not yet applied | flow-d8, route-b |
| Scan chains | 16, none mixing domains, longest within 10% of its domain's mean | 15 of 784 or 785 on clk_core, 1 of 104 on clk_cfg; every chain shifts (`make scan-sim`) | route-b |

## Status

The block is **not signed off**. The first full `signoff run` on the routed
GDS (run signoff-1, runs/signoff_1.rst) ended SIGNOFF FAIL with 25 checks
passed and three failed: slack, clocks and electrical. Each miss stands in
signoff/pending with its figure, and the same run repeated with that list
(signoff-2) ends SIGNOFF OPEN with 26 checks passed. The
scripted ECO stage that answers them (flow/eco.tcl, `make eco`) made its edits,
but its detailed route did not stay incremental and was stopped (run eco-1,
runs/eco_1.rst), so sign-off stays on route-b's database.

Closed:
- Specification, plan with derived sizes, the review table (R1 to R8, the
  crossbar note, C1 to C5) and both Murphi models (`make model`).
- RTL freeze at commit 8aed42f with 100% of lines and 99.5% of branches
  covered. CI runs coverage from the freeze on. The outline is fixed in
  flow/config.mk (DIE_AREA, CORE_AREA).
- The bench passes all 11 runs on RTL and on the synthesized and final
  netlists (gatesim), and catches 28 of 30 mutants.
- The flow runs from RTL to GDS: scan (16 chains stitched by placement), clock
  trees with the SRAM clock pins on the register tree and the SDC read again
  after the tree, global and detailed route, fill and GDS, with a database
  saved after each stage.
- Sign-off's DRC, LVS, routing, grid, IR drop, power, equivalence, crossings,
  structure, constraint and exception checks pass on the routed GDS.
- The project's own checks pass: the four-state Icarus run (`make sim-icarus`),
  the floorplan and scan targets (`make flow-check`), the scan shift
  simulation through all 16 chains of the final netlist (`make scan-sim`), and
  each is seen to fail on a bad input (`make floorplan-targets-fail`,
  `make scan-sim-fails`, `make rc-compare-fails`, and a changed feed point
  for `make power-sources-check`).
- The hand-off views (`make views`): GDS, LEF, Liberty at SS and FF, netlists,
  SPEF and the SDC of each mode.
- The block is flat, so flat timing across a hierarchy does not apply.

Open:
- Timing after routing (signoff-1): setup -9.7 ps at SS on two release-queue
  payload bits, hold -62.4 ps in shift mode on the two reset synchronizers'
  first stages, clock slew 68.6 ps at TT on 8 completion capture flops, and 16
  to 26 pins up to 20 ps over the 320 ps slew limit. The ECO stage answers each
  of them, and its incremental detailed route is the next work (runs/eco_1.rst).
- RC fit: 4 of the 500 worst paths (the short port paths to `axi_awready` and
  `axi_wready`, about 215 ps) lie 5.7% from extraction with the fitted values,
  against the 5% bar (row `rc_fit` in signoff/pending). The fitted values
  (build/views/rc_fit/layer_rc.tcl, written by scripts/rc_fit/fit.py) are not
  yet used by the flow.
- Stage margins are measured (placement 121 ps, clock tree 63 ps, global route
  10 ps, doc/plan.rst) but not yet applied; the flow runs with no setup margin.
- The clock tree adds 14,104 hold buffers, mostly on scan links between gated
  branches up to 244 ps apart, and the cell density at global route ranges up
  to 87% in places. Together they made detailed routing take 3 hours 16
  minutes on 12 threads (runs/route_b.rst). Re-stitching the chains by clock
  leaf after the tree, balancing the gated branches and spreading placement are
  the fixes for the next run.
- `make signoff` has not yet been run from a clean checkout start to end: the
  routed database comes from stages run one at a time in the cached build
  folder (flow-d8 reproduced on 8aed42f, then route-b and signoff-1).
- Two mutants survive (28 of 30 caught): pool 6's reservation step needs both
  banks to refuse a set-up in one cycle, which set-ups never do, and pool 6's
  SRAM write enable stuck at 1 only writes the slot being vacated.
- The specification does not fix a victim's round-robin start point, the end of
  a steal burst, or the cycle-exact value of `cpl_ready` (release-queue depth,
  link buffer depth, when a pool takes a release). The bench's checks avoid
  depending on them, so these are checked only through their effects.
- Each protocol-model counterexample in tests/cases/ names the bench run that
  covers it, without confirming the exact cycle alignment from the ports; one
  (a grant waiting for a refill) is reached only by the pool's unit test.
- The steal and release latencies are exactly at their bound of 6 cycles.
- Random power-up states are tested only by sign-off's gate-level runs.
- CI (`make check`) takes 30 to 40 minutes on 8 threads, above the aim of 20.
- The SRAM timing views are typical only, and signoff derates them by 10%.

## Use

Tools needed: the `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with
the asap7 platform at `$FLOW_HOME`, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make check` | The test command, as CI runs it: bench and unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make test` | Bench runs and unit tests only |
| `make model` | Both Murphi protocol models (outside CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The flow, stage by stage, in `build/flow` |
| `make eco` | The timing ECO on the routed database, as the variant `eco` (its detailed route does not yet work: runs/eco_1.rst) |
| `make views` | The hand-off views in `build/views` |
| `make scan-sim`, `make rc-fit`, `make rc-compare` | The scan shift simulation, the RC fit and its 500-path comparison |
| `make signoff` | Everything from a clean checkout to GDS, then the full `signoff run` and each of the project's own checks, counted; only `SIGNOFF PASS` in its log is a sign-off |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | Behavioural models of the two kit macros, written from their LEF and Liberty |
| tb/, model/ | Top-level bench and its transaction-level reference model |
| tests/ | Unit tests, test cases and their inputs |
| constraints/ | SDC for the func and shift modes |
| flow/, mk/ | Tcl flow library on OpenROAD-flow-scripts and the make fragments |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, the locked limits and the list of open items |
| runs/ | Table of runs and a record of each run that decided something |
| doc/ | Specification, plan, review and integration notes |
