clock-leaf-1
============

Clock-tree and global-route trials on the placed database of run release-4
(commit 7cd7eed), to bring the clock slew at TT back under the 60 ps limit
in the clock tree itself. Each trial ran the flow's clock-tree and
global-route stages on a copy of release-4's ``3_place.odb`` on 8 threads.

Cause
-----

Release-4 failed sign-off on clock slew at TT: 64.8 ps against 60 on 5 sinks
of the leaf ``clknet_2_0__leaf_u_dep.u_release.g_half[1].g_pool[3].gated_clk``.
Over all 1,362 leaves of release-4 the extracted slew follows the distance
from the leaf driver to its farthest sink (correlation 0.82); leaves that
reach at most 20 um stay under 31.3 ps (runs/release_4.rst).

The clock-tree log gives the reason the wide leaves exist. The tree builder
clusters register sinks (at most 20 within 20 um, as the flow asks) only on
clock nets of more than 200 sinks. Every gated clock net has 16 to 128 sinks,
so on each of them it builds an H-tree instead, cutting the sink region down
to about 15 sinks a branch, and leaves each leaf buffer at its branch point
while the sinks are shared out between branches by capacity. For the failing
net the log reads "Register sinks will be clustered in groups of up to 20"
and then "Leaf buffers 0": no clustering took place. The release queue's
leaf buffers therefore sat 8 to 23 um to one side of their sinks. At the end
of release-4's clock-tree stage 117 of 1,365 leaves reached farther than
20 um, the farthest 54.7 um.

Fix
---

flow/cts_leaves.tcl, sourced at the start of the clock tree's post-step,
moves each buffer that drives a leaf (a clock net with a register clock pin
among its loads) so that its output pin sits at the point of least largest
Manhattan distance to its loads, where that shortens the reach by more than
2 um (``WSS_CTS_LEAF_MIN_GAIN``). The tree builder's dummy loads are left out
of the middle and follow the buffer.

Trials
------

Figures from the flow's stage summaries (setup at SS and hold at FF after
repair), leaf reach from the database, and the register clock slew at TT on
the placement estimate of the global-route database (a like-for-like
comparison only: release-4's failing leaf read 40.7 ps on that estimate and
64.8 ps extracted).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Leaves past 20 um, farthest (end of clock tree)
     - Hold at the end of the clock tree
     - Setup, hold at global route
     - Hold cells at global route
     - Clock slew at TT, estimate
   * - release-4
     - none
     - 117, 54.7 um
     - +9.7
     - +11.0, +10.0
     - 2,021 (2.8%)
     - 42.7 ps, gated leaves 25.5 to 42.7
   * - t1
     - leaf buffers moved, then legalized freely
     - 41, 37.3 um
     - -6.5
     - stopped
     - stopped
     - not measured
   * - t2
     - leaf buffers moved onto a row and site clear of fixed cells and held
       (FIRM) through the stage's detailed placement, released after it
     - 21, 32.2 um
     - -7.3
     - +12.3, +10.1
     - 1,988 (2.7%)
     - 30.8 ps (SRAM leaf nets); gated leaves at most 23.8

t1 moved 783 of 1,365 leaf buffers, but the detailed placement at the end of
the stage put many back beside the flops they serve (largest displacement
11.1 um), after hold repair had timed them at the middle: hold fell to
-6.5 ps. It was stopped at global route. t2 holds the moved buffers in place
so that the legalizer moves the smaller cells under them instead (largest
displacement 10.6 um, on those cells). Its hold after the clock-tree stage is
-7.3 ps for the same reason, and global-route repair brings it to +10.1 ps
with fewer hold cells than release-4. Global route has no overflow.

The 21 leaves that still reach past 20 um are gated leaves whose 5 to 16
sinks the H-tree spread over 40 to 64 um; a buffer at their middle halves
their reach, and their estimated slew is under 24 ps.

Decision
--------

t2 is the flow from commit 50d8a26. Whether it meets the clock slew limit
after extraction is decided by the full run release-5.
