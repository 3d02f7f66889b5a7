margins-1
=========

A second reading of run release-9's databases (commit 1170579, RTL a0eae84)
after its two misses among the project's own steps: the RC comparison (one of
500 paths at 1.0532) and the hold margins (one functional end 0.44 ps past its
15 ps margin). No stage was run again. Each session below read release-9's
``5_1_grt.odb`` with the fitted layer file, or ``eco/6_final.odb`` with its
extracted SPEF, on one or two threads.

RC comparison
-------------

The comparison timed the worst path to each endpoint under each set of
parasitics. For the miss, the two sessions picked different paths::

    estimated  Startpoint: u_dep.u_link1.count[1]$_SDFF_PP0_   18.2 slack (MET)   delay 1134.8 ps
    extracted  Startpoint: u_submit.head[126]$_DFF_P_           45.7 slack (MET)   delay 1077.5 ps
    extracted  from u_dep.u_link1.count[1]                      53.6 slack (MET)   delay 1097.8 ps

The path from ``u_dep.u_link1.count[1]`` is the longer one in both sessions,
but it shares the clock tree down to ``clkbuf_2_3_0_clk_core_regs`` with the
capture register, and the reconvergence credit makes the path from
``u_submit.head[126]`` the worst by slack once extracted. Its ratio, timed
path against path, is 1.0337.

The comparison now takes the startpoint of each extracted path and times the
estimate from that startpoint to the endpoint, and it fails when an estimated
path starts elsewhere.

.. list-table::
   :header-rows: 1

   * - release-9, 500 paths
     - Outside 5%
     - Ratio range
     - Largest
   * - worst path to each endpoint
     - 1
     - 0.9799 to 1.0532
     - ``g_pool[4].u_pool.load_partial[5]``
   * - same startpoint and endpoint
     - 0
     - 0.9868 to 1.0347
     - ``u_submit.g_queue[3].u_gate0.u_icg/ENA``

Hold margins
------------

The functional class held register D pins, ports and SRAM inputs under one
15 ps margin. Split by kind of end, release-9's tables read:

.. list-table:: Drop of hold slack from global route to extraction at FF
   :header-rows: 1

   * - Ends
     - Band (estimated slack under)
     - Ends
     - Median (ps)
     - 99th percentile (ps)
     - Largest (ps)
   * - register D pins and ports
     - 25 ps
     - 296
     - 1.77
     - 6.95
     - 7.63
   * - SRAM inputs
     - 25 ps
     - 150
     - 2.87
     - 9.59
     - 15.44
   * - SRAM inputs
     - 32 ps
     - 302
     - 2.56
     - 13.00
     - 19.01
   * - scan links
     - 20 ps
     - 4,356
     - 0.56
     - 2.07
     - 9.42

The two largest SRAM drops, at ``g_pool[0]`` ``wd_in[60]`` (24.1 to 8.7 ps)
and ``g_pool[3]`` ``wd_in[62]`` (27.1 to 8.1 ps), both launch from
``u_submit.g_queue`` entries at the north edge. Along the first, the launch
clock arrives 16.2 ps earlier once extracted and the macro's clock pin 14.1 ps
earlier, so the clocks move together, while the data path shrinks from 123.7
to 110.4 ps. Most of that is on two nets whose estimated load is far above the
extracted one::

    _084782_/Y   estimated 15.7 fF, 30.7 ps   extracted 10.6 fF, 24.3 ps
    _075827_/Y   estimated 23.7 fF, 46.9 ps   extracted 20.0 fF, 39.0 ps

SRAM inputs now take a margin of their own, 22 ps, above the largest drop of
19.0 ps. repair_timing takes a single margin, so the first hold pass sets a
hold uncertainty on the twelve macro clock pins, which replaces the clocks'
8 ps for the checks at those pins. On the global-route database the slack at
``g_pool[0]`` ``wd_in[60]`` read 24.1 ps, 17.1 ps with 15 ps on the clock pin,
and 24.1 ps again after ``unset_clock_uncertainty``. Release-9 had 57 SRAM
inputs under 20 ps and 38 more under 22 ps at global route, which the new
margin repairs further. ``make hold-margins`` reports the SRAM inputs as a
class, and passes on release-9's tables with the margins of 15, 22 and 10 ps
and fails with 15 ps on the SRAM inputs.

Not checked here
----------------

Both fixes are judged on release-9's tables only. What the 22 ps margin costs
in hold cells and setup slack, and whether the drops of the next layout stay
under the margins, is for the next full run to show.
