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

FIGURES

## Status

STATUS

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
