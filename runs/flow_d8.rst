Flow run flow-d8: first pass to global route
============================================

The first run of the full RTL through the project's flow, at D = 8, with the
RTL of commit ``e8c6299`` and the flow library as it stood before its last
changes to ``flow/cts_post.tcl`` and ``flow/resize.tcl`` (hold repair after the
clock tree).
The core is 200.4 x 142.8 um (28,622 um2), 1.4:1 with the long edges north and
south, from 52% starting utilization of the synthesized cells and macros.

.. list-table:: Figures by stage
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - Placement
     - +12.3
     - 0
     - -4.9
     - 66,704
     - 55.1%
   * - Clock tree
     - +0.1
     - 0
     - -16.8
     - 83,623
     - 61.0%
   * - Global route
     - +0.3
     - 0
     - +11.9
     - 85,087
     - 61.4%

Global route ended with no overflow (lines of GRT-0096)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              603604        237073           39.28%             0 /  0 /  0
    M3              832084        341292           41.02%             0 /  0 /  0
    M4              637796        155339           24.36%             0 /  0 /  0
    M5              676421        126991           18.77%             0 /  0 /  0
    M6              493282         60618           12.29%             0 /  0 /  0
    M7              500376         22409            4.48%             0 /  0 /  0
    Total          3743563        943722           25.21%             0 /  0 /  0

The worst setup paths at global route are short and end on clock-gate enables:
``disp_ready`` into the dispatch-queue slot gates (7 to 8 levels, +0.8 to
+3.4 ps) and a pool's load into a push-queue gate of the submission unit (15
levels, +0.3 ps).
The ICG enable has a setup time to the rising edge like a flop, and the gate
sits early in the clock tree, so these paths lose the tree's insertion delay.
The port paths from ``rst_cfg_n`` to ``axi_awready`` and ``axi_wready`` follow
with +6.5 and +7.7 ps.
SLVT cells are 5.2% of the total, against the limit of 28%.

A copy of the same run on an earlier flow library (build folder trial8, not a
landed run) left hold at -119.6 ps after the clock tree, on the configuration
values that cross from clk_cfg registers into clk_core registers.
In this run hold was -16.8 ps after the clock tree and +11.9 ps at global
route, after 945 hold buffers.
The crossing still needs the two trees balanced at the control registers, and
sign-off timing will show whether that holds at the FF corner with extracted
parasitics.

Run times on 8 threads: synthesis 3 minutes, floorplan 1.5, placement 13,
clock tree 17, global route with repair 24.

The run was repeated from synthesis on the RTL of commit ``8aed42f`` (clocked
assertions only, no change to the netlist) with the flow library of that time,
and gave the same figures at global route: WNS +0.3 ps, hold +11.9 ps, no
overflow.

This run decided that the design is ready for detailed routing: no overflow,
setup met and hold met at global route.
Not checked here: detailed routing, extracted parasitics, the sign-off corners
and modes, DRC and LVS.

Detailed routing was then started from this run's global-route database on 6
threads.
The router's first pass had reached 70% after 48 minutes, with 10,897
violations open at that point, when it was stopped to keep the session's end
clear of running work.
A second attempt in the main build folder on 8 threads finished the first pass
in 61 minutes with 27,111 violations, mostly end-of-line keep-outs, recheck
markers and shorts on M2 and M3, and was stopped there.
No detailed-route result exists yet, so the next run must start the router at
the beginning of a session, and the M2 and M3 violations of the first pass
need reading before it.

