Scan shift simulation
=====================

The block's 16 scan chains are stitched by the flow after global placement and
listed in ``scan_chains.json`` in the flow's results folder. This simulation
shifts pseudo-random patterns through all chains of the placed and routed
netlist and compares what comes out of each ``scan_out`` with what went into the
chain's ``scan_in``. The chain file is checked against the netlist, not trusted.

Running
-------

``make scan-sim`` checks ``6_final.v`` against ``scan_chains.json``. Before the final
database exists, a routed or global-route database can be named instead, and
its Verilog is written by OpenROAD without the physical-only cells::

    make scan-sim SCAN_NETLIST=build/flow/results/asap7/abacus_wss/base/5_1_grt.odb

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``SCAN_NETLIST``
     - ``$(FLOW_RESULTS)/6_final.v``
     - netlist, Verilog or ``.odb``
   * - ``SCAN_CHAINS``
     - ``$(FLOW_RESULTS)/scan_chains.json``
     - chain file written by ``flow/scan_stitch.tcl``
   * - ``SCAN_WORK``
     - ``$(BUILD)/scan``
     - build folder
   * - ``SCAN_THREADS``
     - 2
     - threads for OpenROAD and the Verilator build

The last line of a run is ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``, and each
problem found is reported on a line beginning with ``FAIL``. A missing tool or file,
a cell without a model, a failed build or a simulation that stops early also
ends the run with ``FAIL``.

Models and testbench
--------------------

Cell models are made at run time by Yosys from the typical-corner ASAP7
Liberty files of the installed platform (``$FLOW_HOME/platforms/asap7/lib/NLDM``).
The clock gate and the two SRAM macros use the project's own models
(``tb/cells/ICGx1_ASAP7_75t_R.sv``, ``macros/fakeram_256x64.v``,
``macros/fakeregfile_128x64.v``). Any other cell type without a Liberty function
stops the run, so a new clock-gate size in the netlist needs a model in ``tb/cells``.

The testbench holds ``test_mode`` and ``scan_en`` at 1, releases both resets and
ties the functional inputs to 0. Both clocks run at 10 ns. Each chain gets a
different pseudo-random bit stream, and ``scan_out`` is sampled just before each rising
edge. The simulation is zero-delay and built with Verilator.

Checks
------

The simulation runs in three phases. In each, the chains on a running clock are
flushed for their longest length plus 64 cycles, and then compared over 200
cycles against each delay from 0 to the end of the flush.

.. list-table::
   :header-rows: 1

   * - Phase
     - Clocks
     - Chains on a running clock
     - Other chains
   * - both clocks
     - clk_core and clk_cfg
     - all 16 measured
     - none
   * - clk_core alone
     - clk_core
     - chains 0 to 14 measured
     - ``scan_out[15]`` must not move
   * - clk_cfg alone
     - clk_cfg
     - chain 15 measured
     - ``scan_out[14:0]`` must not move

A chain passes when a single delay matches in each phase in which its clock
runs, that delay equals its length in the chain file, and the output is inverted
if and only if the chain has an odd number of stages (each SDFH stage inverts,
because the cells have only QN). Because the flops of a chain must pass data
with the chain's clock alone and hold with the other clock alone, a chain that mixes
clocks fails. When the output of a chain follows another chain's input, the run
names that input and its delay.

Before the simulation, the chain file is compared with the netlist. The lengths
must add up to the number of scan flops (``SDF*`` cells), each listed flop must be
a scan flop of the netlist and appear in one chain only, and the ``scan_in`` and
``scan_out`` ports must be as wide as the number of chains.

Failing case
------------

``make scan-sim-fails`` runs ``tests/cases/scan_swapped_links.py`` on the same
netlist. It exchanges the scan inputs of flop 400 of chain 2 and flop 380 of
chain 5, which leaves the chain file and the flop count unchanged. The target
passes only when the run fails and each ``FAIL`` line names chain 2 carrying
``scan_in[5]`` or chain 5 carrying ``scan_in[2]``. On the global-route netlist the
first two lines are::

    FAIL chain 2: scan_out[2] carries scan_in[5] after 765 cycles with both clocks, expected scan_in[2] after 785 cycles
    FAIL chain 5: scan_out[5] carries scan_in[2] after 805 cycles with both clocks, expected scan_in[5] after 785 cycles
