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
none over 70%. The detailed route started at about 19:14.
