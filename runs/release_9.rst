Release-9
=========

``make signoff NUM_CORES=15`` from a fresh clone of commit 1170579 into an
empty build folder, to lay out the RTL of commit a0eae84, whose synthesis
keeps the flops of the release queue's age matrix and the steal unit's count
comparisons under the RTL's names (runs/release_8.rst, Sign-off). It started
at 18:48 UTC on 15 threads, against 12 in release-8, because no other run
shared the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - Synthesis
     -
     -
     - 56,602 (buffers and ties aside)
   * - Placement
     - +20.2
     - -3.1
     - 67,583
   * - Clock tree
     - +42.9
     - +7.9
     - 72,244 (1,881 hold cells, 2.6%)
   * - Global route
     - +10.0
     - +10.0
     - 72,381 (2,013 hold cells, 2.8%)

Synthesis leaves no memory in the design, and the flops of the two arrays
are named ``u_dep.u_release.g_slot[i].age[j]`` and
``u_steal.g_snapshot[v].row[u]``.

On the placed database, ``signoff run --early`` passes (placement, exceptions,
constrained and sdc) and ``make flow-check`` passes every floorplan and scan
target (clk_core 15 chains of at most 786 flops, clk_cfg one of 104).

Global route ends with no overflow, and its densest 10 x 10 um bin is 69.1%,
none over 70%. The detailed route (19:14 to 20:28, 74.7 min on 15 threads,
peak 30.1 GB) left 20,741, 3,649, 2,477, 34, 10, 10 and 0 violations after
its seven passes, with 625,342 um of wire and 850,865 vias. The routed and
extracted database has setup +24.1 ps at SS and hold +6.2 ps at FF, so the
ECO stage found nothing to repair and passed the database through::

    [INFO FLW-0981] eco before: setup 24.1 ps (TNS 0.0), hold 6.0 ps, 0 slew violations
    [INFO FLW-0989] eco: no violation on the base's extraction, the base database is passed through

Sign-off
--------

``make signoff`` ran ``signoff run`` on that database (20:35 to 20:48)::

    FAIL  rtl          7 of 8 items passed, 779 s
            fail pending/registers: nothing fails under the pending row abacus_wss:rtl:registers: remove the row
            note: not a full proof: 52 of 37174 compare points rest on 20000 random cycles (u_dep.u_release.g_slot[0].age[0], ...)
    SIGNOFF FAIL abacus_wss (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed, and rtl failed only on its pending row: with a register
for each slot and row, the final netlist's flops pair with the RTL's, and
every register's next state matches. The 52 points that rest on random
cycles, named in the check's points.txt, begin with diagonal bits of the age
matrix (a slot's age bit for itself), which are not proved from a random
start state. The row was removed (commit 728ea62),
and ``signoff run`` ran again on the same database while the project's own
checks went on.

Second sign-off run
-------------------

``signoff run signoff/abacus_wss.toml -j 12 --record`` in the same clone,
moved to 728ea62 (which changes only signoff/pending), on the same database
(20:51 to 21:05)::

    SIGNOFF PASS abacus_wss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: func setup at SS +24.8 ps, hold at FF +6.1 ps (+2.5 ps at SS,
the lowest of the three corners), shift setup at SS +4.59 ns, clock slew at
TT 35.3 ps against 60, port register skew at SS 41.8 ps on clk_core against
58.8, mean register clock arrivals at SS 341.2 ps (clk_core) and 378.7 ps
(clk_cfg), 0 DRC violations, LVS 7 of 7, static IR drop 1.36% VDD and 1.52%
VSS, power 52.6 mW (estimate), 625,343 um of wire, 850,865 vias, cell area
10,374 um2 (58.4% of the core with the macros), coverage 100% of lines and
99.6% of branches, mutants 28 of 30 and 20 of 20. runs/signoff.csv holds
this run's figures.

Project checks
--------------

Of the 15 steps of ``make signoff``, 12 passed: the four-state check, the
final floorplan targets and their failing input, the scan shift simulation
and its failing input, the views, their check and its failing input, the RC
fit, the RC comparison's failing input, the stage margins and the hold
margins' failing input. Three failed: the first ``signoff run`` (its stale
row, above), the RC comparison and the hold margins::

    ratio estimate/extracted min 0.9799 max 1.0532
    outside tolerance 1
    g_pool[4].u_pool.load_partial[5]$_SDFF_PP0_/D   45.7   1077.5   1134.8  1.0532  outside

    class         margin   ends  median     p99  largest
    functional      15.0    446    2.14    9.10    15.44
    scan link       10.0   4356    0.56    2.07     9.42
    FAIL hold_margins: functional ends dropped up to 15.44 ps, more than their margin of 15.0 ps

Both stand in signoff/pending. The RC path is one of the pool's load sums
(estimate 5.3% slow); release-8 had every path inside. The hold drop exceeds
its margin by 0.44 ps on one end, and sign-off's hold at FF is still met.

.. list-table:: Stage margins, run release-9 (setup at SS, ps)
   :header-rows: 1

   * - Stage
     - Margin used
     - WNS at its end
     - WNS at the next stage's start
     - Drop
   * - Placement
     - 60 (120 on clock-gate enables)
     - +20.2
     - -56.7 (clock tree built, before repair)
     - 76.9
   * - Clock tree
     - 60
     - +42.9
     - +5.5 (global route, before repair)
     - 37.4
   * - Global route
     - 10
     - +10.0
     - +24.1 (detailed route, extracted)
     - -14.1

The whole run took 2 h 17 min from the clean build to the end of
``make signoff`` on 15 threads, with no ECO edits.
