Release-7
=========

``make signoff NUM_CORES=12`` from a fresh clone of commit 358dbdb into an
empty build folder, once, start to end, on the same build machine as
release-6. It started at 23:02.

Change since release-6
----------------------

Release-6's ECO route took 241 scan-enable nets beside the 26 nets that the
ECO had touched, because one of their SE pins lay within 10 um of a touched
pin. That rule came from two DRT-1231 stops on closure-1, both on SE pins of
untouched scan flops. With those nets the route's first pass over the die
left 3,664 violations, the route took 85 minutes, and one of the rerouted
scan-enable nets, ``net12462``, came back with a corner spacing on M3 against
the held net ``_045246_`` that the router's own count did not hold.

That marker is not an artefact of sign-off's tiling. The router's checker
(``drt::check_drc``) finds it both on the ECO's routed DEF, in which the held
nets are still FIXED, and on the final database, in a 22 x 22 um window
around it::

    violation type: Corner Spacing
        srcs: net:_045246_ net:net12462
        bbox = (131.5980, 68.9450) - (131.6160, 68.9530) on Layer M3

so the router ended its last pass with a violation it did not count. The
same window check also reports markers that sign-off does not (for example
single-net end-of-line markers on held nets lying on a gcell boundary), so it
cannot serve as the flow's own gate without a way to tell those apart, and
none was added.

Commit 358dbdb turns the scan-enable rule off by default
(``ECO_SCAN_ENABLE_RADIUS ?= 0``), so the ECO routes only its own nets, and
raises the route attempts to 12, since a pin that loses its access point
(DRT-1231) now costs one attempt each. The rest of the flow is unchanged, so
every stage up to the ECO's edits is expected to repeat release-6.

Trial on release-6's database
-----------------------------

While release-7 ran synthesis, placement and its clock tree, the ECO stage
of 358dbdb ran on release-6's routed database (release-6's clone moved to
358dbdb, which changes only the ECO route and documents). It made release-6's
edits exactly::

    [INFO FLW-0981] eco before: setup 4.8 ps (TNS 0.0), hold 2.5 ps, 14 slew violations
    [INFO FLW-0982] eco: 12 new, 2 resized, 0 vt swaps, 1 removed cells; 26 nets to route
    [INFO FLW-0988] eco: 0 scan-enable nets within 0 um of a touched pin routed again
    [INFO FLW-0985] eco: 67406 nets held as fixed wiring, 0 named for rerouting

Its pin access passed without a DRT-1231 stop (13.8 minutes on four cores),
and its first pass reached 40% with 49 violations. At that point it held
29 GB, and release-7's detailed route, which needs as much, was about to
start, so the trial was stopped by its process id. It gave no route result.

Stages
------

Every stage up to the ECO's edits gave release-6's figures exactly, down to
the detailed route's violation count after each pass (26,865, 3,914, 2,943,
48, 6, 6, 0) and its wire length (617,935 um, 849,173 vias).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - Hold cells
   * - Synthesis
     - 3.6
     -
     -
     -
     -
   * - Floorplan
     - 2.4
     -
     -
     -
     -
   * - Placement
     - 15.3
     - +20.0
     - -3.7
     - 67,604
     - 0
   * - Clock tree
     - 27.7
     - +26.2
     - -7.3
     - 72,393
     - 1,871 (2.6%)
   * - Global route
     - 10.6
     - +12.3
     - +10.1
     - 72,512
     - 1,988 (2.7%)
   * - Detailed route
     - 171.8
     -
     -
     -
     -
   * - Fill and final report
     - 7.9
     -
     -
     -
     -

Global route had no overflow, its densest 10 um bin is 70.3% (one of 186
bins over 70%), and the clock tree has 1,365 leaves with a register clock
slew at SS up to 29.1 ps. The detailed route ended with 0 violations after
166 minutes of routing (peak 28.1 GB). Times are from each stage's log.

ECO
---

The ECO stage made the same edits as release-6's and held every other net::

    [INFO FLW-0981] eco before: setup 4.8 ps (TNS 0.0), hold 2.5 ps, 14 slew violations
    [INFO FLW-0982] eco: 12 new, 2 resized, 0 vt swaps, 1 removed cells; 26 nets to route
    [INFO FLW-0988] eco: 0 scan-enable nets within 0 um of a touched pin routed again
    [INFO FLW-0985] eco: 67406 nets held as fixed wiring, 0 named for rerouting

Its first route attempt passed pin access without a DRT-1231 stop, and its
first pass over the die took about 28 minutes and left 205 violations
(3,664 in release-6's attempt with 243 more nets). The next passes left 5,
then 2, and the 2 stayed through the remaining passes to the 20th, 76
minutes of routing in all (peak 30.4 GB). The attempt then failed as
designed, and make routed the nets the two markers name again::

    Error: eco_route.tcl, 209 eco: 2 violations remain after the detailed route, see .../6_eco_drc.rpt (nets _004605_ _016765_ net14729 net14730)
    eco: route attempt 1 left violations, their 4 nets are routed again
    [INFO FLW-0967] eco: _004605_ routed again for a violation of the earlier attempt
    [INFO FLW-0967] eco: _016765_ routed again for a violation of the earlier attempt
    [INFO FLW-0985] eco: 67404 nets held as fixed wiring, 2 named for rerouting

These are release-5's two shorts again in substance: one held net is the
same (``_016765_``) and the two new nets have the same names. The second
attempt routed 28 nets, left 207 violations after its first pass (33
minutes), 3 after the second and none after the third (67 minutes of
routing), with no antenna violation and every held net identical to the
base. The ECO stage took 2 h 45 min from its edits to the merged GDS
(03:06 to 05:51), against 85 minutes for release-6's single attempt by hand
with 243 nets: the first pass over the die costs about 30 minutes whatever
the number of nets, and the failed attempt ran all 20 passes.

The ECO's report::

    before: setup 4.8 ps (TNS 0.0) at slow, hold 2.5 ps at fast, 14 slew violations
    after: setup 6.5 ps (TNS 0.0) at slow, hold 4.5 ps at fast, 0 slew violations

Sign-off
--------

``make signoff`` then ran ``signoff run`` on the ECO's database (05:52 to
06:13)::

    PASS  slack        36 of 36 items passed, 308 s
    PASS  clocks       16 of 16 items passed, 880 s
    FAIL  routing      6 of 7 items passed, 1178 s
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row abacus_wss:routing:rules/Corner_Spacing/M3: remove the row
    SIGNOFF FAIL abacus_wss (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed but routing, and routing failed only on its pending row:
the ECO's route left no violation, so release-6's corner spacing, made by a
scan-enable net that this ECO no longer routes, is gone. Its figures: func
setup at SS +7.3 ps, hold at FF +4.6 ps (shift setup at SS +4.63 ns), clock
slew at TT 34.5 ps against 60, 0 DRC violations, static IR drop 1.53%,
power 53.2 mW, 617,904 um of wire and 849,247 vias, mean register clock
arrivals at SS 356.5 ps (clk_core) and 374.3 ps (clk_cfg).

Of the project's own checks that followed, the Icarus check, the final
floorplan targets and the floorplan targets' failing input passed. The row
was removed from signoff/pending (commit e006401) and ``make signoff`` was
stopped by its process id during the scan shift simulation, at 06:16, so
that ``signoff run`` could run again on the same database before the
session's end. The remaining own checks (scan shift simulation, views, RC
fit and comparison, stage and hold margins) did not run on release-7.

Second sign-off run
-------------------

``signoff run signoff/abacus_wss.toml -j 12 --record`` in the same clone,
moved to e006401 (which changes only signoff/pending), on the same database,
started at 06:17.

It ended at 06:38::

    PASS  clocks       16 of 16 items passed, 962 s
    PASS  routing      6 of 6 items passed, 1251 s
    SIGNOFF PASS abacus_wss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and recorded its figures in runs/signoff.csv. This is a sign-off of
release-7's database, built by one ``make signoff`` from a clean checkout of
358dbdb, but its verdict comes from a second ``signoff run`` after the stale
row was removed, not from that ``make signoff`` alone, and the own checks
listed above did not run on it. A ``make signoff`` from a clean checkout of
e006401 or later, start to end, is still to be run.
