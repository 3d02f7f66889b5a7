Release-10
==========

``make signoff NUM_CORES=15`` from a fresh clone of commit a7a5669 into an
empty build folder, with the RTL of commit a0eae84 as in release-9. The flow
differs from release-9 in one setting: SRAM inputs are repaired to a hold
margin of 22 ps, against 15 ps before. The RC comparison now times each
extracted path again from its own startpoint, and the hold margins are
reported in three classes (runs/margins_1.rst). It ran from 22:13 to 01:26
UTC, 3 h 13 min on 15 threads, while short model and analysis sessions shared
the machine on one to three threads.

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
     - +42.0
     - +7.9
     - 72,341 (1,978 hold cells, 2.7%)
   * - Global route
     - +11.1
     - +10.0
     - 72,556 (2,188 hold cells, 3.0%)
   * - Detailed route, extracted
     - +5.3
     - +3.7
     -
   * - ECO
     - +5.3
     - +5.1
     - 10 cells added

Synthesis and placement equal release-9's. The SRAM margin added 97 hold
cells at the clock tree and 175 at global route, where the share reached
3.02% (2,188 of 72,556), against 2.8% in release-9.

Global route ends with no overflow, and its densest 10 x 10 um bin is 69.5%,
none over 70%. Its repair started from -32.5 ps on one path, the dependency
bank's write data (``u_dep.g_bank[1].u_bank.u_bank.u_macro/wdata_in[54]``),
which was also the worst path at the end of the clock tree (+42.0 ps), and one
resized gate closed it. The detailed route (22:45 to 00:05, 78 min on 15
threads, peak 29.3 GB) left 27,567, 4,291, 2,882, 89, 13, 11, 11 and 0
violations after its passes, with 625,750 um of wire and 853,928 vias.

The routed and extracted database had setup +5.3 ps at SS and hold +3.7 ps at
FF in the ECO stage's timing, with 9 slew misses, which the ECO repaired::

    [INFO FLW-0981] eco before: setup 5.3 ps (TNS 0.0), hold 3.7 ps, 9 slew violations
    [INFO RSZ-0038] Inserted 7 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0982] eco: 10 new, 0 resized, 0 vt swaps, 0 removed cells; 19 nets to route
    [INFO FLW-0981] eco after: setup 5.3 ps (TNS 0.0), hold 5.1 ps, 0 slew violations

Its route of the 19 nets ended with 0 violations in the first attempt
(34 min), and every one of the 67,508 held nets is identical to the base.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/abacus_wss.toml -j 15 --record``
on the ECO database (about 13 min)::

    PASS  rtl          7 of 7 items passed, 687 s
    PASS  routing      6 of 6 items passed, 783 s
    SIGNOFF PASS abacus_wss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: func setup at SS +6.0 ps (``u_xbar.g_destination[7].valid`` to
``g_pool[7].u_pool.pool_bypass_two``), hold at FF +5.5 ps (+27.7 ps at SS),
shift setup at SS +4.58 ns, clock slew at TT 35.7 ps against 60, port register
skew at SS 37.8 ps on clk_core against 58.8 and 3.2 ps on clk_cfg, mean
register clock arrivals at SS 341.3 ps (clk_core) and 378.4 ps (clk_cfg),
signal slew 271.3 ps at worst against 320, 0 DRC violations, LVS 7 of 7,
static IR drop 1.37% VDD and 1.52% VSS, power 52.6 mW (estimate), 625,762 um
of wire, 854,086 vias, cell area 10,394 um2 (58.4% of the core with the
macros), coverage 100% of lines and 99.6% of branches, mutants 28 of 30 and
20 of 20. The rtl check notes that 52 of 37,174 compare points rest on random
cycles, as in release-9. runs/signoff.csv holds this run's figures.

Project checks
--------------

All 15 steps of ``make signoff`` passed::

    ratio estimate/extracted min 0.9581 max 1.0331
    outside tolerance 0

    class         margin   ends  median     p99  largest
    functional      15.0    319    1.27    6.80    11.21
    SRAM input      22.0    170    1.53   12.49    14.75
    scan link       10.0   4380    0.55    2.02     5.57

    15 passed, 0 failed

.. list-table:: Stage margins, run release-10 (setup at SS, ps)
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
     - +42.0
     - -32.5 (global route, before repair)
     - 74.5
   * - Global route
     - 10
     - +11.1
     - +5.3 (detailed route, extracted)
     - 5.8

Not checked or not met
----------------------

* The clock-tree stage dropped 74.5 ps to the start of global route against
  its 60 ps margin (37.4 ps in release-9), on a single path that one resized
  gate closed, and the placement stage dropped 76.9 ps against 60, as in
  release-9. Both repairs recovered the loss.
* The hold cells are 3.02% of the cells at global route, just over the 3%
  that the block aims at.
* ``signoff run --early`` and ``make flow-check`` on the placed database were
  not run separately here. The placed database equals release-9's, on which
  both passed, and CI runs them on every landing.
