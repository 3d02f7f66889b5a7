Trial synthesis: head-cache depth
=================================

The full RTL was synthesized twice with the project's flow (``make synth``,
ORFS synthesis at the WC corner, LVT, RVT and SLVT), once at each end of the
useful range of ``HEAD_CACHE_DEPTH``, to set the depth from the cell count.
Both runs used the RTL of commit ``e3a0297``, less two late select changes in the submission unit,
with only the depth changed.

.. list-table::
   :header-rows: 1

   * - D
     - Cells, buffers and ties aside
     - Flip-flops
     - Buffers
     - Cell area (um2)
   * - 12
     - 66,116
     - 13,984
     - 8,871
     - 9,573
   * - 8
     - 56,674
     - 11,872
     - 7,922
     - 8,163

Lines from the synthesis report at D = 8::

    synthesized cells (buffers and ties aside) 56674
    synthesized cell area (um2)              8162.5
    flip-flops                               11872
    macros                                   10 (6179.7 um2)

A step of D moves about 2,360 cells, near the planned 2,200.
The rest of the logic is larger than planned: the D-to-1 multiplexers that read
the head of each cache for steals and its tail for pops, and the eight 8-to-1
crossbar multiplexers, are mapped to about 25,000 OAI22, NAND2 and OA21 cells.
Even D = 8 lies above 50,000, so the smallest accepted depth is the nearest and
is used.
The cell limit of the specification (100,000 planned, 150,000 allowed in the
synthesized netlist) is far away.

Not checked in this run: timing (the synthesis report only maps for a 1176 ps
target) and scan, which is inserted after the floorplan.
