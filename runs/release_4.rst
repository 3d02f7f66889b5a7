release-4
=========

``make signoff NUM_CORES=12`` from a fresh clone of commit 7cd7eed into an empty
build folder, once, start to end, with no restart and no change in between.
It carries hold repair by endpoint class (run hold-2) and the clock buffer at
the ``clk_core`` pin. It started at 04:51 and ended after 3 h 33 min, with
the detailed route and the ECO's route taking 83 and 35 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - Hold cells
   * - Synthesis
     - 2.2
     -
     -
     -
     -
   * - Floorplan
     - 1.2
     -
     -
     -
     -
   * - Placement
     - 6.4
     - +20.0
     - -3.7
     - 67,604
     - 0
   * - Clock tree
     - 10.8
     - +24.7
     - +9.7
     - 72,375
     - 1,890 (2.6%)
   * - Global route
     - 5.5
     - +11.0
     - +10.0
     - 72,508
     - 2,021 (2.8%)
   * - Detailed route
     - 82.9
     -
     -
     -
     -
   * - Fill, final report and GDS
     - 4.3
     -
     -
     -
     -

Synthesis, floorplan and placement gave the same figures as release-3, and the
clock tree and global route the same as trials t2 and t5 of run hold-2. Global
route had no overflow (M2 46.7%, M3 47.1%) and a densest 10 um bin of 70.4%,
one bin over 70%. The clock tree spread the registers' arrivals at SS from
368.0 to 414.5 ps (46.5 ps), with the free registers' mean at 378.2 ps and the
gated ones' at 379.7 ps. The 169 clock gates' branch means lie -6.9 to
+15.9 ps from the free mean. The detailed route ended with 0 violations after
82.9 minutes (peak 28.6 GB), 12 minutes more than release-3's on the same
placement.

ECO
---

On its own extraction of the routed database the ECO stage found setup and
hold met and ten slew violations, so it edited the database::

    [INFO FLW-0981] eco before: setup 8.3 ps (TNS 0.0), hold 7.2 ps, 10 slew violations
    [INFO FLW-0982] eco: 12 new, 2 resized, 0 vt swaps, 0 removed cells; 26 nets to route

The ten pins lie on two nets of fanout 32, ``net11718`` (driven by
``place11720``, ``BUFx6f_ASAP7_75t_L``) and ``net11989`` (``place11991``,
``BUFx5_ASAP7_75t_L``), at 320.4 to 327.5 ps against the 320 ps limit. At
global route the same pins were estimated at 227 to 233 ps, so extraction gives
these two nets 40% more slew than the estimate, more than the 15% slew margin
of the repair covers.

The ECO placed 11 buffers on 9 nets and resized 2 cells. Its route stopped
once on a pin that it had not touched, in the third pass::

    [ERROR DRT-1231] Pin u_dep.u_release.g_slot\[9\].payload\[38\]$_DFF_P_/D does not have access point

and the make added that pin's net to the nets routed again. The second attempt
ended with 0 violations after 5 passes (33 minutes), every held net identical
to the base. After the ECO the database has setup +7.8 ps and hold +7.3 ps on
the ECO's own extraction and no slew violation.

Verdict
-------

::

    FAIL  clocks       14 of 16 items passed, 447 s
            fail slew/func/TT: 64.799 ps (at most 60), u_dep.u_release.g_half[1].g_pool[3].payload[27]$_DFF_P_/CLK; 5 of 11872 pins over
            fail slew/shift/TT: 64.799 ps (at most 60), u_dep.u_release.g_half[1].g_pool[3].payload[27]$_DFF_P_/CLK; 5 of 11872 pins over
    SIGNOFF FAIL abacus_wss (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them setup and hold in both modes at SS, TT
and FF, signal slew and capacitance, DRC, LVS, IR drop, gatesim, equivalence,
coverage and mutants.

.. list-table:: Worst slack at sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +8.4
     - +123.0
     - +150.8
     - +20.4
     - +14.0
     - +7.4
   * - shift
     - +4,626
     - +4,706
     - +4,744
     - +20.4
     - +14.0
     - +7.4

.. list-table:: Worst paths, func mode
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
   * - Setup, SS
     - +8.4
     - ``u_xbar.g_destination[1].valid``
     - ``g_pool[1].u_pool.u_queue.disp_data[57]``
   * - Hold, FF
     - +7.4
     - ``u_submit.g_queue[2].entry0[55]``
     - ``u_submit.g_queue[2].entry1[4]`` (SI)

Other sign-off figures: signal slew 267.9 ps against 320, static drop 1.41%
(VDD) and 1.53% (VSS), power 53.17 mW on the workload (TT), DRC 0 and LVS 7
of 7, cell area 10,380 um2. The mean clock arrivals at the port registers at
SS are 353.6 ps (clk_core) and 375.6 ps (clk_cfg), 33.0 and 46.2 ps earlier
than in release-3, from the buffer at the ``clk_core`` pin. The drop and the
power rest on the typical-only SRAM views and are estimates.

Clock slew
----------

The failing sinks are 5 of the 16 registers on one leaf of the gated tree of
``u_dep.u_release.g_half[1].g_pool[3]``. The same pin was the worst clock
slew of release-3 as well (52.4 ps), with the same tree, the same leaf and the
same placement of its driver and sinks. Timed at TT with each run's extraction,
the leaf driver's input slew is the same in both (18.2 ps), so the 12.4 ps
lie in the routed wire of that one net. The driver, a ``BUFx16f_ASAP7_75t_L``
at (153.2, 68.6), sits 8 to 23 um east of its sinks, which spread over 15 x
21 um (x 129.9 to 144.9 um, y 55.9 to 77.5 um). The far sinks therefore hang
on about 30 um of wire, and a router's detour on it is enough to cross 60 ps.
The tree builder's leaves allow a diameter of 20 um between sinks but do not
tie the driver to them. Why the router took a longer way in this run than in
release-3 was not traced.

Over all 1,362 register leaves of the tree, timed at TT with each run's
extraction, the worst sink slew of a leaf follows the distance from its driver
to its farthest sink (correlation 0.82 in release-4). 46 leaves reach a sink
more than 30 um away, and the five worst slews all lie on the gated trees of
the release queue (``u_dep.u_release``), whose names (``clknet_2_0`` to
``clknet_2_3``) show trees of two levels and four leaves:

.. list-table:: Worst leaves at TT
   :header-rows: 1

   * - Leaf net
     - Sinks
     - Sink spread, x + y (um)
     - Farthest sink (um)
     - Slew release-3 (ps)
     - Slew release-4 (ps)
   * - ``clknet_2_0__leaf_..g_half[1].g_pool[3].gated_clk``
     - 16
     - 36.7
     - 36.8
     - 52.4
     - 64.8
   * - ``clknet_2_1__leaf_..g_half[0].g_pool[3].gated_clk``
     - 15
     - 25.9
     - 43.2
     - 42.9
     - 47.4
   * - ``clknet_2_3__leaf_..g_half[1].g_pool[3].gated_clk``
     - 16
     - 52.4
     - 30.2
     - 47.2
     - 44.2
   * - ``clknet_2_1__leaf_..g_half[0].g_pool[0].gated_clk``
     - 11
     - 21.9
     - 44.5
     - 42.2
     - 43.2
   * - ``clknet_2_0__leaf_..g_half[0].g_pool[1].gated_clk``
     - 9
     - 53.0
     - 49.0
     - 41.6
     - 42.7

These leaves ignore the 20 um diameter asked of the tree builder's sink
clusters, so the clustering does not reach the small gated trees of the release
queue. The fix belongs in the clock-tree stage, by splitting or re-centring
every leaf whose sinks spread over more than 20 um once the tree is built, or
by tree-builder settings that cluster those nets, and not in an ECO.

One such fix was tried at the clock tree only, on release-4's placement
(10 threads): every leaf of registers alone wider than 20 um split in two along
its longer side, recursively, with a copy of its driver, each driver at the
centre of its sinks. It made 81 splits. The failing leaf went to 8 sinks with
its driver among them, but the leaves wider than 20 um fell only from 266 to
199 and those with a sink more than 30 um from the driver stayed at 47, because
150 of the wide leaves also drive buffers of the tree and were left out. The
hold cells at the clock tree rose from 1,890 to 2,019 and the registers' spread
from 46.5 to 49.5 ps. The change was not kept and the run was stopped before
global route. A fix must also reach the leaves that share a net with buffers.

The project's own steps
-----------------------

Of the 15 steps of ``make signoff``, 13 passed. ``signoff-run`` failed as
above and ``rc-compare`` failed on 3 of 500 paths::

    ratio estimate/extracted min 0.9661 max 1.0876
    outside tolerance 3

The three are the AXI ready outputs (``axi_awready`` 1.0876, ``axi_wready``
1.0865, ``axi_arready`` 1.0786). ``cpl0_ready`` (1.0370) and ``cpl1_ready``
(1.0469), outside in every run before, are inside with the clock buffer at the
pin (doc/rc_fit.rst, attempt 3).

``make stage-margins``::

    Placement     60 (120 on clock-gate enables)   +20.0   -54.4 (clock tree built, before repair)   74.4
    Clock tree    60                               +24.7   -24.3 (global route, before repair)       49.0
    Global route  10                               +11.0    +8.3 (detailed route, extracted)          2.7

``make hold-margins``, the drop of hold slack from global route to extraction
at FF for the ends within 10 ps of their margin::

    class         margin   ends  median     p99  largest
    functional      15.0    576    0.60    8.51    10.96
    scan link       10.0   4467    0.58    2.13     6.00

Both classes stay inside their margins, so the scan-link margin of 10 ps set
from release-3 holds on this run.

Against release-3
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3
     - release-4
   * - Hold cells at global route
     - 2,536 (3.5%)
     - 2,021 (2.8%)
   * - Cells at global route
     - 73,025
     - 72,508
   * - Setup at sign-off (ps)
     - +15.5
     - +8.4
   * - Hold at sign-off (ps)
     - +6.6
     - +7.4
   * - Clock slew at TT (ps)
     - 52.4
     - 64.8
   * - Cell area (um2)
     - 10,429
     - 10,380
   * - Detailed route (min)
     - 70.6
     - 82.9
   * - RC comparison, paths outside and worst ratio
     - 5, 1.0732
     - 3, 1.0876

Release 1.1 (release-3) stays the signed-off release. The clock slew miss is
listed in signoff/pending, and the next full run needs the leaf fix first.
