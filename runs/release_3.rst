release-3
=========

``make signoff NUM_CORES=12`` from a fresh clone of commit e689374 into an empty
build folder, once, start to end, with no restart and no change in between.
It carries the hold-repair change of run hold-1 (delay cells of every flavour
free for hold repair after the clock tree, then a buffer pass) and the bench
with random SRAM words and random-start reset runs.
It started at 01:20 and ended after 2 h 10 min. Its first 40 minutes shared the
machine with the sign-off steps of release-2.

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
     - 2.3
     -
     -
     -
     -
   * - Floorplan
     - 1.3
     -
     -
     -
     -
   * - Placement
     - 7.0
     - +20.0
     - -3.7
     - 67,604
     - 0
   * - Clock tree
     - 10.7
     - +17.4
     - +13.2
     - 72,877
     - 2,390 (3.3%)
   * - Global route
     - 4.4
     - +13.0
     - +14.9
     - 73,025
     - 2,536 (3.5%)
   * - Detailed route
     - 70.6
     -
     -
     -
     -
   * - Fill, final report and GDS
     - 4.7
     -
     -
     -
     -
   * - ECO (passed through)
     - 1.0
     - +15.1
     - +6.6
     -
     -
   * - ``signoff run``
     - 13
     - +15.5
     - +6.6
     -
     -

Synthesis, floorplan and placement gave the same figures as release-2, and the
clock tree and global route the same as trial E of run hold-1. Global route had
no overflow (M2 46.6%, M3 47.3%) and a densest 10 um bin of 69.7%, with no bin
over 70%. The clock tree spread the registers' arrivals at SS from 414.4 to
462.6 ps (48.2 ps), and the 169 clock gates' branch means lie -9.2 to +13.6 ps
from the free registers' mean. The detailed route ended with 0 violations after
70.6 minutes (peak 28.1 GB). The ECO stage passed the database through::

    [INFO FLW-0981] eco before: setup 15.1 ps (TNS 0.0), hold 6.6 ps, 0 slew violations
    [INFO FLW-0989] eco: no violation on the base's extraction, the base database is passed through

Verdict
-------

::

    SIGNOFF PASS abacus_wss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=10429 wire_length_um=6.1773e+05 power_mw=53.158 ... setup_slack_ns=0.015521 hold_slack_ns=0.006631 ...

Of the 13 steps of ``make signoff``, 12 passed and ``rc-compare`` failed::

    ratio estimate/extracted min 0.9692 max 1.0732
    outside tolerance 5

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
     - +15.5
     - +96.3
     - +125.3
     - +31.3
     - +17.4
     - +6.6
   * - shift
     - +4,606
     - +4,680
     - +4,717
     - +31.3
     - +17.4
     - +6.6

.. list-table:: Worst paths, func mode
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
   * - Setup, SS
     - +15.5
     - ``u_xbar.g_destination[1].valid``
     - ``g_pool[1].u_pool.u_queue.disp_data[57]``
   * - Hold, FF
     - +6.6
     - ``g_pool[0].u_pool.ring_head[0]``
     - ``g_pool[0].u_pool.u_sram.u_macro``

Other sign-off figures: clock slew at TT 52.4 ps against 60, signal slew
307.4 ps against 320, static drop 1.37% (VDD) and 1.53% (VSS), power
53.16 mW on the workload (TT), DRC 0 and LVS 7 of 7. The drop and the power
rest on the typical-only SRAM views and are estimates.

Against release-2
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - release-3
   * - Hold cells at global route
     - 4,328 (5.8%)
     - 2,536 (3.5%)
   * - Cells at global route
     - 74,815
     - 73,025
   * - Setup at sign-off (ps)
     - +4.5
     - +15.5
   * - Hold at sign-off (ps)
     - +7.4
     - +6.6
   * - Cell area (um2)
     - 10,494
     - 10,429
   * - Detailed route (min)
     - 72.3
     - 70.6
   * - RC comparison, worst ratio
     - 1.0856
     - 1.0732

The worst setup path at sign-off passes a hold cell (``hold13199``,
``HB4xp67_ASAP7_75t_R``) that adds 197.5 ps at SS on the way to
``disp_data[57]``, where it also delays the short path that needed it. Of the
2,536 hold cells at global route, 2,253 are that delay cell and 283 are
``BUFx2_ASAP7_75t_R`` (the second pass and global route's repair), since the
resizer takes a single cell type for each hold repair, however small the miss.

The five paths outside 5% are again the ready ports behind the reset gate
(``cpl1_ready`` 1.0732, ``axi_awready`` 1.0685, ``axi_wready`` 1.0674,
``cpl0_ready`` 1.0664, ``axi_arready`` 1.0603). They stay in signoff/pending.
The hold-cell share stays above the 3% aim, with the cause in runs/hold_1.rst.
