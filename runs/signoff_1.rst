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

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF, in func mode, from
sign-off's reports of this database (run again as signoff-2 with the same
figures); the clock buffers between the clock port and the leaf are left out::

    Startpoint: u_xbar.g_destination[0].valid$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_dep.u_release.g_half[0].g_pool[3].payload[35]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2   16.9315    0.1366    0.0562    0.0562 ^ clk_core (in)
         9   16.7918    0.0242    0.0588    0.4102 ^ clkbuf_leaf_101_clk_core_regs/Y (BUFx16f_ASAP7_75t_
                        0.0250    0.0024    0.4127 ^ u_xbar.g_destination[0].valid$_SDFF_PP0_/CLK (SDFHx
         8   14.5670    0.1894    0.1381    0.5507 ^ u_xbar.g_destination[0].valid$_SDFF_PP0_/QN (SDFHx1
         2    7.4504    0.0414    0.0680    0.6187 ^ place11697/Y (BUFx3_ASAP7_75t_L)
         3   19.3055    0.1154    0.0596    0.6784 ^ _059941_/Y (OA21x2_ASAP7_75t_SL)
         5    3.7498    0.0297    0.0644    0.7427 ^ _059943_/Y (OA21x2_ASAP7_75t_SL)
         1    0.9919    0.0176    0.0185    0.7612 v _059964_/Y (INVx1_ASAP7_75t_R)
         2    1.5897    0.0309    0.0184    0.7796 ^ _059965_/Y (NAND2x1_ASAP7_75t_SL)
         1    0.6051    0.0129    0.0072    0.7868 v _059968_/Y (NAND2x1_ASAP7_75t_SL)
         1    0.9630    0.0135    0.0209    0.8077 v _059970_/Y (AO21x1_ASAP7_75t_SL)
         6   13.7156    0.2179    0.1004    0.9080 ^ _059971_/Y (NAND2x1_ASAP7_75t_R)
         9    7.1092    0.0390    0.0611    0.9691 ^ place9039/Y (BUFx3_ASAP7_75t_L)
         1    0.5690    0.0226    0.0555    1.0246 ^ _090125_/Y (OA222x2_ASAP7_75t_R)
        12   20.6327    0.1191    0.0565    1.0811 ^ _090168_/Y (AO21x2_ASAP7_75t_SL)
        14   25.5782    0.0632    0.0714    1.1525 ^ place8993/Y (BUFx6f_ASAP7_75t_L)
        13   22.1848    0.0972    0.0784    1.2310 ^ place8992/Y (BUFx3_ASAP7_75t_L)
         1    1.1307    0.0375    0.0435    1.2745 v _090525_/Y (OAI22x1_ASAP7_75t_R)
         1    0.6985    0.0176    0.0374    1.3119 v _090527_/Y (OR4x1_ASAP7_75t_SL)
         1    1.3774    0.0256    0.0501    1.3620 v _090530_/Y (OR3x1_ASAP7_75t_R)
         4   17.3087    0.0882    0.0512    1.4132 v place8879/Y (BUFx2_ASAP7_75t_L)
                        0.1035    0.0202    1.4334 v u_dep.u_release.g_half[0].g_pool[3].payload[35]$_DF
                                            1.4334   data arrival time
    
                                  1.1760    1.1760   clock clk_core (rise edge)
                                  0.0000    1.1760   clock source latency
         2   15.7093    0.1271    0.0570    1.2330 ^ clk_core (in)
         4   11.9822    0.0212    0.0687    1.3988 ^ clkbuf_leaf_12_clk_core/Y (BUFx16f_ASAP7_75t_L)
         1    1.8050    0.0315    0.0299    1.4287 ^ u_dep.u_release.g_half[0].g_pool[3].u_gate.u_icg/GC
                        0.0207    0.0020    1.4855 ^ u_dep.u_release.g_half[0].g_pool[3].payload[35]$_DF
                                 -0.0350    1.4505   clock uncertainty
                                  0.0000    1.4505   clock reconvergence pessimism
                                 -0.0268    1.4237   library setup time
                                            1.4237   data required time
    -------------------------------------------------------------------------------------
                                            1.4237   data required time
                                           -1.4334   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0097   slack (VIOLATED)

::

    Startpoint: g_pool[0].u_pool.u_queue.disp_data[56]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: g_pool[0].u_pool.u_queue.g_slot[0].shifted[36]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2   16.6019    0.0577    0.0290    0.0290 ^ clk_core (in)
         3    9.2336    0.0094    0.0262    0.1510 ^ clkbuf_leaf_42_clk_core/Y (BUFx16f_ASAP7_75t_L)
         1    2.2717    0.0163    0.0151    0.1661 ^ g_pool[0].u_pool.u_queue.g_slot[0].u_gate.u_icg/GCL
                        0.0083    0.0011    0.1983 ^ g_pool[0].u_pool.u_queue.disp_data[56]$_SDFF_PP0_/C
         2    4.8022    0.0324    0.0377    0.2360 v g_pool[0].u_pool.u_queue.disp_data[56]$_SDFF_PP0_/Q
                        0.0324    0.0002    0.2362 v g_pool[0].u_pool.u_queue.g_slot[0].shifted[36]$_DFF
                                            0.2362   data arrival time
    
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2   17.8436    0.0618    0.0344    0.0344 ^ clk_core (in)
         4   14.6445    0.0125    0.0314    0.1757 ^ clkbuf_leaf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
         1    2.8734    0.0200    0.0209    0.1966 ^ g_pool[0].u_pool.u_queue.g_slot[1].u_gate.u_icg/GCL
                        0.0085    0.0013    0.2353 ^ g_pool[0].u_pool.u_queue.g_slot[0].shifted[36]$_DFF
                                  0.0080    0.2433   clock uncertainty
                                 -0.0196    0.2237   clock reconvergence pessimism
                                  0.0038    0.2275   library hold time
                                            0.2275   data required time
    -------------------------------------------------------------------------------------
                                            0.2275   data required time
                                           -0.2362   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0087   slack (MET)

At FF setup has +161.0 ps and at SS hold +25.1 ps.
The worst setup path crosses from the crossbar into the dependency unit's
release queue through 19 cells, and the capture register's clock, behind a
clock gate, arrives 103 ps before the launching register's (310 against 413 ps
of latency).

Next
----

The three failed checks are answered by a scripted ECO on this database
(flow/eco.tcl): repair of slew and setup on extracted parasitics, two delay
cells ahead of each reset synchronizer's first stage, and a second driver for
the two slow clock leaves.
Its first run (eco-1, runs/eco_1.rst) made those edits but was stopped in its
detailed route, so these misses stand in signoff/pending.
