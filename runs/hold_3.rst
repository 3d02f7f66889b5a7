hold-3
======

A trial on release-10's placed database (commit a7a5669) to bring the hold
cells at global route back under 3% of the cells. Release-10 had 2,188 hold
cells at global route, 3.02% of 72,556, after the SRAM inputs took a margin
of 22 ps of their own (runs/margins_1.rst).

Cause
-----

The margins were set above the largest drop of hold slack from global route
to extraction at FF. Two full runs now give that drop by class:

.. list-table:: Largest hold drop by class (ps)
   :header-rows: 1

   * - Ends
     - release-9
     - release-10
     - Margin in release-10
   * - register D pins and ports
     - 7.63
     - 11.21
     - 15
   * - SRAM inputs
     - 19.01
     - 14.75
     - 22
   * - scan links
     - 9.42
     - 5.57
     - 10

The register and SRAM margins stand 3.8 and 3.0 ps above the largest drop
seen, where the scan links stand 0.6 ps above theirs. The trial brings the
first two down to 13 and 20 ps, 1.8 and 1.0 ps above their largest drops,
and leaves the scan links at 10.

Trial
-----

Release-10's ``3_place.odb`` went through the flow's clock-tree, global-route
and detailed-route steps in a clone of commit a7a5669 with
``HOLD_SLACK_MARGIN = 13`` and ``WSS_HOLD_MARGIN_SRAM = 20``, on 8 threads to
global route and 15 for the detailed route (01:33 to 03:12 UTC). The routed
database was then extracted by ``flow/views_spef.tcl`` without the ECO stage
or fill, and ``make hold-margins`` compared it with the global-route estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells at the clock tree
     - Hold cells at global route
     - Setup at global route (ps)
     - Hold at global route (ps)
   * - release-10 (15, 22, 10 ps)
     - 1,978 (2.7%)
     - 2,188 (3.02%)
     - +11.1
     - +10.0
   * - hold-3 (13, 20, 10 ps)
     - 1,870 (2.6%)
     - 2,031 (2.8%)
     - +11.5
     - +10.0

Global route had no overflow and its densest bin was 69.4%. The detailed
route left 27,703, 4,290, 2,931, 92, 13, 12, 12 and 0 violations after its
passes. The drops after extraction stay under the lower margins::

    class         margin   ends  median     p99  largest
    functional      13.0    274    1.32    5.77     8.80
    SRAM input      20.0    155    2.13   11.22    14.01
    scan link       10.0   4364    0.56    2.09     8.43

The lowest extracted hold slack among the ends compared is 5.7 ps at FF, on a
scan link.

Not checked
-----------

The trial's routed database has no ECO stage, fill or sign-off run, so its
setup after extraction was not judged: a session of its own, without the
flow's ECO timing set-up, read -4.1 ps on ``cpl1_data[36]`` to
``u_dep.u_link1.capture_data[36]``, the path on which the same kind of session
read -3.7 ps for release-9's database where sign-off read +24.8 ps. The lower
margins leave 1.0 to 1.8 ps between the largest drops seen and the margins,
so a later layout may drop past them. The flow keeps 15, 22 and 10 ps until a
full ``make signoff`` runs with the lower margins.
