Sign-off run signoff-1: the first full run on a routed GDS
==========================================================

``signoff run signoff/abacus_wss.toml --record`` (no ``--only``) on the routed
database of run route-b and its GDS, in both modes (func, shift) and at SS, TT
and FF, on 10 threads.
It took 24 minutes and ended ``SIGNOFF FAIL``: 25 checks passed, and slack,
clocks and electrical failed.
The RTL is the freeze at commit ``8aed42f``, and the bench that of commit
``bc740d9``.

Failed checks
-------------

The tool's own lines::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 16 pins over; worst _080313_/B 0.3266 ns (at most 0.32), _080314_/A2 0.3265 ns (at most 0.32)
            fail slew/func/FF: 26 pins over; worst _080313_/B 0.3395 ns (at most 0.32), _080314_/A2 0.3393 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.009661 ns (at least 0), u_xbar.g_destination[0].valid$_SDFF_PP0_/QN to
                 u_dep.u_release.g_half[0].g_pool[3].payload[35]$_DFF_P_/D; 2 of 24667 endpoints miss, by 0.01562 ns in all
            fail hold/shift/SS: -0.062415 ns (at least 0), rst_core_n to u_core_reset.first_stage$_DFF_P_/D; 2 of 24665 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 68.636 ps (at most 60), u_dep.u_link0.capture_valid$_DFF_P_/CLK; 8 of 11872 pins over

The slew misses (the same 16 to 26 pins in both modes) are a few nets whose
loads came out slower after extraction than the flow's estimate, by at most 20
ps over the Liberty limit of 320 ps.

The setup miss of 9.7 ps is one crossbar valid bit into the release queue's
payload registers, after a global-route estimate of +0.3 ps.

The shift-mode hold misses are the two reset synchronizers' first stages.
The specification times every port in shift mode from 0 to 2.5 ns after the
clocks' mean arrival at the registers, and both first stages are clocked about
60 ps after that mean, while the flow, which times one SDC with the test pins
free, treats the resets as asynchronous and never repairs hold on them.

The clock-slew misses are two clock leaves at the completion capture flops on
the north edge.
Each carries about 60 fF behind one BUFx16f, and its far sinks see 68.6 and
63.4 ps edges at TT (83 and 79 ps at SS).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Setup at SS, func
     - 0 or more
     - -9.7 ps (2 endpoints, TNS -15.6 ps)
   * - Hold at FF, func
     - 0 or more
     - +8.7 ps (SS +25.1, TT +18.0)
   * - Hold, shift
     - 0 or more
     - -62.4 ps at SS, -52.9 ps at FF (2 endpoints)
   * - Setup, shift
     - 0 or more
     - +4,655 ps at SS
   * - Clock skew, port-register skew
     - within the check's window
     - 93.7 ps, 30.2 ps (passed)
   * - Clock slew at TT
     - 60 ps
     - 68.6 ps on 8 pins
   * - Static IR drop
     - 3% for each rail
     - 1.51% (10.5 mV), estimate: the SRAMs at 1.5 mW each
   * - Power on the workload
     - reported
     - 52.2 mW (macros 44.1, internal 32.9, clock 3.6, leakage 1.4), estimate
   * - Router violations, DRC, LVS
     - none
     - 0 router markers, 0 DRC violations outside the stock rules (63 of 315 windows), LVS 7 of 7
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 99.5% of branches
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 28 of 30, 20 of 20
   * - Cells, area
     - about 50,000 cells
     - 56,674 logic cells in synthesis, 79,845 placed with buffers; 11,239 um2 of cells, 61.4% of the core

Passed as well: lock, design, bench, size, structure, crossings, equiv, rtl,
gatesim (synthesized and final netlists, three random starts and all ones),
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
sdc, constrained, exceptions and goals (steal and release latency 6 cycles,
pool throughput 1000).
Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels (no hardened partition) and faults.
The macros have typical timing only, so their paths, the power and the drop are
estimates.

Next
----

The three failed checks are answered by a scripted ECO on this database
(flow/eco.tcl): repair of slew and setup on extracted parasitics, two delay
cells ahead of each reset synchronizer's first stage, and a second driver for
the two slow clock leaves.
Its first run (eco-1, runs/eco_1.rst) made those edits but was stopped in its
detailed route, so these misses stand in signoff/pending.
