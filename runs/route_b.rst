Detailed route run route-b
==========================

The global-route database of run flow-d8 (reproduced on commit ``8aed42f``,
which is also the RTL freeze) was routed in detail on 12 threads, with the
router's default settings from OpenROAD-flow-scripts.
The outline of that database equals the one that flow/config.mk now fixes as
DIE_AREA and CORE_AREA: the floorplan stage gives a byte-identical database
either way.

Two earlier attempts from the same database (route-a on 6 threads and a second
one on 8) were stopped during the first two passes at the end of a session.
The router is deterministic here: the 8-thread attempt and this run both ended
the first pass with 27,111 violations and 549,137 um of wire.

Convergence
-----------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - pin access
     -
     - 4.8
   * - 0
     - 27,111
     - 43.4
   * - 1
     - 4,374
     - 66.9
   * - 2
     - 3,353
     - 48.7
   * - 3
     - 101
     - 26.7
   * - 4
     - 0
     - 3.5

The whole step took 3 hours 16 minutes (34.5 CPU hours, 29.5 GB peak).
The router finished with 546,219 um of wire (M2 105,072 um, M3 204,628 um) and
873,464 vias.

The first pass left mostly end-of-line keep-outs, recheck markers and shorts on
M2 and M3 (lines of DRT-0199, violations by type and layer)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    329      0    299      0
    EOL                  0      0   1296      0    333      0    171      0     22
    Metal Spacing      909      0    713      0   1811      0    461      0    275
    Recheck             20      0   3677      0   2528      0    870      0    178
    Short                0      2   2586    113    748     23    345     43    220
    eolKeepOut           0      0   6954      0   1154      0    740      0    117

Cause
-----

The global router had no overflow and used 39% of M2 and 41% of M3, so the
markers come from local crowding of cells and pins, not from a lack of tracks.
Two findings explain it.

The cell density at global route, in bins of 10 x 10 um of the area left free
by the macros, ranges from under 5% to 87%, against 52% on average.
The east 10 to 20 um of the core and the top rows of the north band hold
almost no cells, while the pool slices south of the SRAM row and the north band
reach 70 to 87%.
The placer was given a target density of 0.62, and the buffers added after
placement were legalised next to the cells that they serve.

The clock-tree step added 14,104 hold buffers (BUFx2, 1,030 um2) and global
route 300 more, so 17% of the block's 85,087 cells at global route are hold
buffers.
The worst hold endpoints were scan inputs (SI) of the flops, because the flow
times the shift paths as well, and the register tree's gated branches arrive
up to 244 ps apart, so a chain link from a late branch to an early one needs
several buffers.
Hold repair reports its insertions as 945 and 300 "hold buffers", which
counts insertion points rather than cells.

Fixes for the next run, not made in this one: stitch the chains again after
the clock tree in the order of the tree's leaves so that most links stay inside
one gated branch, balance the gated branches against the free ones, and lower
the placement target density with cell padding so that the east strip and the
sparse north rows take cells.
Each is judged at global route by the hold-buffer count and the density map
before the next detailed route.

Not checked in this run: timing, DRC and LVS after routing, which the full
sign-off run reports (runs/signoff_1.rst).
