# Abacus-WSS

Abacus-WSS is the work-stealing job scheduler of one accelerator complex of the
DPU. It takes chained job segments from the host queue manager, keeps them in
eight 256-entry deques (one for each engine pool, each in a 256x64 SRAM with its
oldest entries cached in flops), lets idle pools steal from the most loaded one
through an 8x8 64-bit crossbar, releases dependent stages from 256 counter
words in two 128x64 register-file banks, and hands jobs to eight engine
clusters. It is one flat block, `abacus_wss`, on the ASAP7 kit at 850 MHz.

![placed layout](doc/layout_placed.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, resets) with [doc/plan.rst](doc/plan.rst) (units, clocks, sizes,
floorplan, power). The review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Targets and results

Figures come from the runs named, on the RTL of the commit given in
[runs/runs.rst](runs/runs.rst); the flow figures were reproduced on commit
8aed42f, and the bench figures are those of this commit. None of them is a sign-off figure yet: the
flow's own reports are estimates before extraction, and the macros have only a
typical timing view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 850 MHz (1.176 ns), 35 ps uncertainty, 5% OCV | WNS +0.3 ps, TNS 0 at global route | flow-d8 |
| Hold at FF | met, 8 ps uncertainty | +11.9 ps at global route | flow-d8 |
| clk_cfg | 425 MHz, edge-aligned, synchronous | timed in the same SDC, no violation at global route | flow-d8 |
| Cell count | about 50,000, head-cache depth 8 to 16 | 56,674 at depth 8 (66,116 at 12), buffers and ties aside | trial-depth |
| Outline | 1.4:1, long edges north and south | core 200.4 x 142.8 um (1.40:1) | flow-d8 |
| Starting utilization | 52% | 52% at the floorplan; 61.4% after repair at global route | flow-d8 |
| SLVT share | at most 28% of cells | 5.2% | flow-d8 |
| Routing congestion | no overflow before detailed route | 0 overflow, M2 39% and M3 41% used | flow-d8 |
| Pool throughput | `pool_ops_per_kcycle` at least 1000 | 1000 (every pool offered one push or pop in each of 500 cycles) | bench test=workload |
| Steal latency | at most 6 cycles | 6 | bench test=workload |
| Release latency | at most 6 cycles | 6 | bench test=workload |
| Static IR drop | 3% per rail | not measured yet | |
| DRC, LVS, antennas | no error beyond a stock block's | not run yet | |
| RC fit | 500 worst paths within 5% of extracted delay | not done yet | |
| Stage margins | set from the measured drop to the next stage | not done yet | |

## Status

The block is **not signed off**. No full `signoff run` has been made.

Closed:
- Interface specification, plan with derived sizes, and the review table of
  the plan (R1 to R8, the crossbar note and the second-round cases C1 to C5).
- Both Murphi protocol models pass (`make model`), and their three findings are
  in the plan.
- Full RTL at depth 8. Every unit has a unit test, and the whole design lints.
- The top-level bench passes all 11 runs on RTL. `signoff run --only
  lock,design,bench,coverage` passes (coverage at least 90% of lines and
  branches).
- The flow reaches global route with timing met and no overflow.
  `signoff run --early` on the placed database passes (SIGNOFF PARTIAL).

Open:
- Mutants: 24 of 30 caught against a bar of 26 (pending row in
  signoff/pending). The survivors were each driven at the ports by directed
  cases without a visible change. One of them, pool 6's SRAM write enable stuck
  at 1, has no effect at the ports, because the macro returns the old word on a
  write.
- Each protocol-model counterexample in tests/cases/ names the bench run that
  covers it. The bench does not confirm from the ports that the exact cycle
  alignment of each counterexample was hit, and one (a grant waiting for a
  refill) cannot be reached from the ports and is covered by the pool's unit
  test only.
- The steal and release latencies are exactly at their bound of 6 cycles, with
  no margin.
- Random power-up states are tested only by sign-off's gate-level runs. The
  RTL's assertions cannot tell an unreachable power-up state from a fault, so
  the RTL reset runs start from random traffic instead.
- Detailed routing, GDS, the hand-off views (LEF, Liberty, SPEF), the full
  sign-off run, the scan-shift simulation through every chain, IR drop, the RC
  fit and the stage margins. RTL freeze has not been declared and the outline
  is not yet fixed.
- `make check` took 40 minutes from a clean clone on 3 threads (placement and
  the mutant run take most of it), above the aim of 20 minutes for CI.
- The block is flat, so flat timing across a hierarchy does not apply.

## Use

Tools needed: the `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with
the asap7 platform at `$FLOW_HOME`, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make check` | The test command, as CI runs it: bench and unit tests, `signoff run --only lock,design,bench,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make test` | Bench runs and unit tests only |
| `make model` | Both Murphi protocol models (outside CI) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The flow, stage by stage, in `build/flow` |
| `make signoff` | Everything from a clean checkout to GDS, then the full `signoff run` and the project's own checks |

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
