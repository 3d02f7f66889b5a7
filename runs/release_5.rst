release-5
=========

``make signoff NUM_CORES=12`` from a fresh clone of commit 50d8a26 into an
empty build folder, once, with no restart and no change in between. It
carries the leaf buffers held at the middle of their loads (run
clock-leaf-1). It started at 10:17 and stopped after 2 h 46 min, in the ECO
stage's route, with two violations left; ``make signoff`` therefore ran none
of its later steps and gave no sign-off verdict.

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
     - 1.8
     -
     -
     -
     -
   * - Floorplan
     - 0.5
     -
     -
     -
     -
   * - Placement
     - 7.2
     - +20.0
     - -3.7
     -
     - 0
   * - Clock tree
     - 11.4
     - +26.2
     - -7.3
     - 72,393
     - 1,871 (2.6%)
   * - Global route
     - 5.9
     - +12.3
     - +10.1
     - 72,512
     - 1,988 (2.7%)
   * - Detailed route
     - 87.6
     -
     -
     -
     -
   * - Fill and final report
     - 4.1
     -
     -
     -
     -
   * - ECO edit and route
     - about 45
     -
     -
     -
     -

Placement, clock tree and global route gave the same figures as trial t2 of
run clock-leaf-1 on the same placement: 21 leaves reach past 20 um (117 in
release-4), the farthest 32.2 um, no overflow, densest 10 um bin 70.3%. The
detailed route ended with 0 violations after 87.6 minutes (peak 28.7 GB).

ECO
---

On its own extraction of the routed database the ECO stage found::

    [INFO FLW-0981] eco before: setup 4.8 ps (TNS 0.0), hold 2.5 ps, 14 slew violations
    [INFO FLW-0982] eco: 12 new, 2 resized, 0 vt swaps, 1 removed cells; 26 nets to route

It routed the 26 touched nets and 241 scan-enable nets near them, holding the
other 67,165 nets as fixed wiring, in 41 minutes. Two M2 shorts remained,
each between a net that the ECO made and a held net::

    violation type: Short  srcs: net:_016765_ net:net14730  on Layer M2
    violation type: Short  srcs: net:_004925_ net:net14729  on Layer M2

and the stage stopped, as it must with violations left. The held nets could
not give way, because the route keeps their wiring fixed. After this run the
ECO route is tried again when an attempt leaves violations, with the nets that
the violations name routed again as well (mk/flow_eco.mk and flow/eco_route.tcl, in the commit that lands this
record); that change has not yet run on this database.

Sign-off checks on the database before the ECO
----------------------------------------------

To learn what the ECO had to fix, ``signoff run --only clocks,timing`` ran on
the routed database before the ECO, with a copy of the sign-off configuration
that points at it. With ``--only`` this is no sign-off, and the ECO's
database is the one that sign-off judges. Its results:

- setup and hold met in both modes at SS, TT and FF (slack 36 of 36); func
  setup at SS +5.1 ps, hold at FF +2.6 ps (+0.4 ps at SS);
- signal slew: 12 pins over the 0.32 ns limit at SS, worst ``_080145_/B2``
  0.3299 ns, the violations the ECO repairs;
- clocks 16 of 16: the largest clock slew at TT is 37.0 ps, on the clock pin
  of the SRAM of pool 6; the largest at a register clock pin is 34.5 ps
  (``u_dep.u_release.g_half[1].g_pool[3].payload[46]``), against 64.8 ps on
  the same gated tree in release-4. The ECO touches signal nets only, so the
  clock nets it would hand to sign-off are these.

::

    PASS  clocks       16 of 16 items passed, 449 s
    PASS  slack        36 of 36 items passed, 143 s
    FAIL  electrical   9 of 13 items passed, 143 s
            fail slew/func/SS: 12 pins over; worst _080145_/B2 0.3299 ns (at most 0.32), _080140_/B2 0.3296 ns (at most 0.32)

Against release-4
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - release-5
   * - Leaves reaching past 20 um, farthest (clock tree)
     - 117, 54.7 um
     - 21, 32.2 um
   * - Hold cells at global route
     - 2,021 (2.8%)
     - 1,988 (2.7%)
   * - Setup, hold at global route (ps)
     - +11.0, +10.0
     - +12.3, +10.1
   * - Detailed route (min)
     - 82.9
     - 87.6
   * - ECO before edits: setup, hold (ps), slew violations
     - +8.3, +7.2, 10
     - +4.8, +2.5, 14
   * - Clock slew at TT, extracted (ps)
     - 64.8 (after the ECO)
     - 37.0 (before the ECO)

Release 1.1 (release-3) stays the signed-off release.
