Runs
====

One line for each run that decided something.
Slack is at SS for setup and FF for hold, in ps, with uncertainty and 5% derates,
from the flow's own report at that stage.
Area is standard cells with taps, without the 6,180 um2 of macros.
runs/signoff.csv holds the main figures of the last full run, written by
``signoff run --record``, against which the record check compares later runs.

Release 1.0 of ``abacus_wss`` is run release-1 (SIGNOFF PASS, sign-off checks
from commit a9fbb72), rebuilt unchanged by run release-2 from its commit alone.
Release 1.1 is run release-3 (SIGNOFF PASS, commit e689374), a single
``make signoff`` from a clean checkout. In both the RC comparison's 5 paths
outside 5% stay open. Run release-4 took the flow with hold repair by endpoint
class and a clock buffer at the ``clk_core`` pin through the same single
``make signoff`` and ended SIGNOFF FAIL on clock slew at TT on one gated leaf.
Release 1.2 is run release-10 (commit a7a5669, RTL a0eae84), the first single
``make signoff`` from a clean checkout in which ``signoff run`` gave SIGNOFF
PASS and every one of the project's own steps passed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial-depth
     - e3a0297
     - synthesis at D = 12 and D = 8
     -
     -
     -
     -
     -
     - 9,573 and 8,163
     - trial_depth.rst
   * - flow-d8
     - e8c6299
     - global route
     - +0.3
     - 0
     - +11.9
     - 0
     - not run
     - 11,392
     - flow_d8.rst
   * - route-a
     - e8c6299
     - detailed route, stopped at 70% of the first pass
     -
     -
     -
     -
     - 10,897 open in the first pass
     -
     - flow_d8.rst
   * - route-b
     - 8aed42f
     - detailed route, 0 violations after 5 passes (3 h 16 min on 12 threads)
     - -9.7 (flow's extracted report)
     - -15.6
     - +2.5 (flow's report)
     -
     - 0 router markers
     - 11,239
     - route_b.rst
   * - signoff-1
     - 8aed42f
     - full sign-off run on route-b's GDS, SIGNOFF FAIL (25 passed; slack, clocks, electrical failed)
     - -9.7
     - -15.6
     - +8.7 func, -62.4 shift
     -
     - 0 (DRC and LVS passed)
     - 11,239
     - signoff_1.rst
   * - eco-1
     - 8aed42f
     - ECO on route-b's database, stopped in its detailed route (1,056,363 violations at 40% of the first pass)
     - -9.7 before
     - -15.6 before
     - +8.7 before
     -
     - not routed
     -
     - eco_1.rst
   * - signoff-2
     - 8aed42f
     - the same full run with the misses of signoff-1 in signoff/pending: SIGNOFF OPEN, 26 passed (record included), 16.5 min on 14 threads
     - -9.7
     - -15.6
     - +8.7 func, -62.4 shift
     -
     - 0 (DRC and LVS passed)
     - 11,239
     - signoff_1.rst
   * - ctsx
     - 8aed42f
     - clock tree of this flow (5eecb18) on route-b's placement
     - +60.3
     - 0
     - +12.7
     -
     -
     - 10,456
     - closure_probes.rst
   * - base-cts
     - 8aed42f
     - placement and clock tree of the rebuild (5eecb18) in the main build folder, before the leaf balance
     - +60.0
     - 0
     - -42.3 (one scan input)
     -
     -
     - 10,508
     - closure_probes.rst
   * - eco-dev
     - gcd (stock design)
     - ECO stage trial: only touched nets routed, held nets identical, 0 violations
     -
     -
     -
     -
     - 0
     -
     - eco_dev.rst
   * - closure-0
     - 8aed42f
     - make signoff from a clean checkout of c0c3351, stopped at the clock tree to take the leaf balance
     - +36.1 (placement)
     - 0
     - -3.6 (placement)
     -
     -
     - 9,609
     - closure_1.rst
   * - closure-1
     - 8aed42f
     - make signoff from a clean checkout of 6194008: detailed route 0 violations (3 h 0 min on 12 threads); the ECO stage stopped on DRT-1231, so make signoff ended with exit status 2
     - +10.1 at global route (six reset-pin paths aside)
     - 0 aside from them
     - +15.0 at global route
     - 0
     - 0 router markers
     - 10,555
     - closure_1.rst
   * - release-1
     - 8aed42f
     - make signoff from a fresh clone of 69668ef, fast-forwarded to a9fbb72 and restarted after the detailed route (0 violations, 2 h 34 min on 12 threads); ECO passed through; SIGNOFF PASS, 27 passed
     - +4.5
     - 0
     - +7.4 func and shift
     - 0
     - 0 (DRC and LVS passed)
     - 10,494
     - release_1.rst
   * - release-2
     - 8aed42f
     - make signoff from a fresh clone of 0bc8800, once, start to end (2 h 10 min on 12 threads, detailed route 72 min, 0 violations); ECO passed through; SIGNOFF PASS, 27 passed; every figure equal to release-1's
     - +4.5
     - 0
     - +7.4 func and shift
     - 0
     - 0 (DRC and LVS passed)
     - 10,494
     - release_2.rst
   * - hold-1
     - 8aed42f
     - clock tree (six trials) and global route (one) on release-2's placement; delay cells of every flavour for hold repair take the hold cells at global route from 4,328 (5.8%) to 2,536 (3.5%)
     - +13.0
     - 0
     - +14.9
     - 0
     - not run
     - 10,582
     - hold_1.rst
   * - release-3
     - 8aed42f
     - make signoff from a fresh clone of e689374, once, start to end (2 h 10 min on 12 threads, detailed route 71 min, 0 violations); ECO passed through; SIGNOFF PASS, 27 passed; hold cells 2,536 (3.5%) at global route
     - +15.5
     - 0
     - +6.6 func and shift
     - 0
     - 0 (DRC and LVS passed)
     - 10,429
     - release_3.rst
   * - hold-2
     - 8aed42f
     - clock tree (three trials) and global route (five) on release-3's placement; hold repair by endpoint class (scan links 10 ps, functional ends 15 ps) takes the hold cells at global route from 2,536 (3.5%) to 2,021 (2.8%)
     - +11.0
     - 0
     - +10.0
     - 0
     - not run
     - 10,530
     - hold_2.rst
   * - release-4
     - 8aed42f
     - make signoff from a fresh clone of 7cd7eed, once, start to end (3 h 33 min on 12 threads, detailed route 83 min, 0 violations); ECO with 12 new cells for 10 slew violations, one DRT-1231 retry; SIGNOFF FAIL, 26 passed, clock slew at TT 64.8 ps against 60 on one gated leaf; hold cells 2,021 (2.8%) at global route
     - +8.4
     - 0
     - +7.4 func and shift
     - 0
     - 0 (DRC and LVS passed)
     - 10,380
     - release_4.rst
   * - clock-leaf-1
     - 8aed42f
     - clock tree and global route (two trials) on release-4's placement; leaf buffers moved to the middle of their loads and held through legalization take the leaves reaching past 20 um from 117 to 21 and the estimated clock slew at TT on gated leaves from 42.7 to 23.8 ps
     - +12.3
     - 0
     - +10.1
     - 0
     - not run
     - 10,542
     - clock_leaf_1.rst
   * - release-5
     - 8aed42f
     - make signoff from a fresh clone of 50d8a26 (detailed route 88 min, 0 violations); stopped in the ECO route with two M2 shorts between new and held nets, so no sign-off ran; on the database before the ECO, signoff run --only clocks,timing passes clocks 16 of 16 (clock slew at TT 37.0 ps) and slack 36 of 36
     - +5.1
     - 0
     - +2.6 func
     - 0
     - 2 shorts after the ECO route
     - not measured
     - release_5.rst
   * - release-6
     - 8aed42f
     - make signoff from a fresh clone of 1542529 on a machine about twice as slow (detailed route 175 min, 0 violations), every figure equal to release-5's up to the ECO's edits; stopped in the ECO's first route attempt, second attempt with the four nets of release-5's shorts run by hand ended with 0 violations after 4 passes
     - +12.3 (global route)
     - 0
     - +10.1 (global route)
     - 0
     - 0 after the ECO route
     - not measured
     - release_6.rst
   * - release-7
     - 8aed42f
     - make signoff from a fresh clone of 358dbdb (ECO routes only its own 26 nets): every stage equal to release-6 through the detailed route (172 min, 0 violations); ECO second attempt 0 violations; signoff run failed only on the stale Corner_Spacing pending row, and after its removal signoff run on the same database ended SIGNOFF PASS, 27 passed; own checks after the scan shift simulation not run
     - +7.3
     - 0
     - +4.6
     - 0
     - 0
     - not measured
     - release_7.rst
   * - release-8
     - 21701e9
     - make signoff from a fresh clone of the RTL change (detailed route 92 min, 0 violations); ECO second attempt 0 violations; signoff run SIGNOFF FAIL only on rtl (registers of two arrays that synthesis merged into wider memory words); the other 14 steps passed, the RC comparison with 500 of 500 paths inside 5%
     - +10.5
     - 0
     - +6.7
     - 0
     - 0
     - 10,465
     - release_8.rst
   * - release-9
     - a0eae84
     - make signoff from a fresh clone of 1170579 on 15 threads (detailed route 75 min, 0 violations), no ECO edits; signoff run failed only on the stale rtl pending row, and after its removal signoff run on the same database ended SIGNOFF PASS, 27 passed; own checks 12 of 15, the RC comparison (1 of 500 outside, 1.0532) and the hold margins (15.44 ps against 15.0) failing
     - +24.8
     - 0
     - +6.1
     - 0
     - 0
     - 10,374
     - release_9.rst
   * - release-10
     - a0eae84
     - make signoff from a fresh clone of a7a5669 on 15 threads, SRAM inputs repaired to a hold margin of 22 ps (detailed route 78 min, 0 violations; ECO 7 slew buffers and 3 hold buffers, routed with 0 violations in the first attempt); signoff run SIGNOFF PASS, 27 passed, and all 15 steps passed, the RC comparison with 500 of 500 paths inside 5%
     - +6.0
     - 0
     - +5.5
     - 0
     - 0
     - 10,394
     - release_10.rst
   * - hold-3
     - a0eae84
     - clock tree, global route and detailed route from release-10's placement with hold margins of 13 ps (register ends) and 20 ps (SRAM inputs): hold cells 2,031 (2.8%) at global route against 2,188 (3.02%); extracted hold drops 8.80, 14.01 and 8.43 ps, under the margins; no ECO or sign-off
     - +11.5
     - 0
     - +10.0
     - 0
     - 0
     - not measured
     - hold_3.rst
