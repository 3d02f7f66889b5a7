release-2
=========

``make signoff NUM_CORES=12`` from a fresh clone of commit 0bc8800 into an empty
build folder, once, start to end, with no restart and no change in between.
The flow is the one that release-1 finished with, so this run checks that
release 1.0 rebuilds from its commit alone.
It started at 23:44 and ended after 2 h 10 min, on a machine that ran every
stage about twice as fast as release-1's.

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
     - 1.1
     -
     -
     -
     -
   * - Placement
     - 6.1
     - +20.0
     - -3.7
     - 67,604
     - 0
   * - Clock tree
     - 8.1
     - +17.4
     - +13.4
     - 74,571
     - 4,084 (5.5%)
   * - Global route
     - 6.1
     - +17.8
     - +15.0
     - 74,815
     - 4,328 (5.8%)
   * - Detailed route
     - 72.3
     -
     -
     -
     -
   * - Fill, final report and GDS
     - 4.6
     -
     -
     -
     -
   * - ECO (passed through)
     - 1.2
     - +4.0
     - +7.4
     -
     -
   * - ``signoff run``
     - 13.3
     - +4.5
     - +7.4
     -
     -

Global route had no overflow and a densest 10 um bin of 70.0%. The detailed
route ended with 0 violations. The ECO stage found no violation on its own
extraction of the routed database and passed it through::

    [INFO FLW-0981] eco before: setup 4.0 ps (TNS 0.0), hold 7.4 ps, 0 slew violations
    [INFO FLW-0989] eco: no violation on the base's extraction, the base database is passed through

Every figure above equals release-1's, and ``signoff run --record`` wrote the
same runs/signoff.csv.

Verdict
-------

::

    SIGNOFF PASS abacus_wss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.004527 hold_slack_ns=0.007446 ... power_mw=53.23 cell_area_um2=10494

Of the 13 steps of ``make signoff``, 12 passed and ``rc-compare`` failed::

    ratio estimate/extracted min 0.9778 max 1.0856
    outside tolerance 5

The five paths are the ready ports behind the reset gate, with release-1's
ratios (row ``rc_fit`` in signoff/pending).

Worst paths at sign-off, func mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
   * - Setup, SS
     - +4.5
     - ``u_xbar.g_destination[2].valid``
     - ``g_pool[2].u_pool.u_queue.disp_data[7]``
   * - Hold, FF
     - +7.4
     - ``u_xbar.g_source[2].held_desc[14]``
     - ``u_xbar.g_destination[1].held_desc[13]``

Shift mode has the same hold figures and over 4.7 ns of setup slack.

What this run does not cover
----------------------------

The run was made from commit 0bc8800. The bench changes of commit 1abe90b (random
SRAM words at time zero and the random-start reset runs) and the hold-repair
change of run hold-1 came later, and release-3 carries both.
