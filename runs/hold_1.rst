hold-1
======

Clock-tree and global-route trials on the placed database of run release-2
(commit 0bc8800), to find why hold repair puts more than 3% of the cells into
hold buffers and to bring the share down.
Each trial ran the flow's clock-tree stage (and one the global route) on a copy
of release-2's ``3_place.odb`` on 2 or 3 threads, with the change named in the
table and everything else as committed.

Cause
-----

Every hold cell of release-2's clock tree stage is a ``BUFx2_ASAP7_75t_R``
(4,084 cells on 2,152 endpoints, 1.9 cells an endpoint).
The flow frees the delay cells of the primary flavour (LVT ``HB1xp67`` to
``HB4xp67``) for hold repair, and the resizer picks the buffer with the most
delay per area among all free buffers.
With the three flavours loaded, RVT ``BUFx2`` beats every LVT delay cell on that
figure, so the delay cells were never used.
A four-cell test with the same libraries reproduces it: with LVT delay cells
free, a 13.5 ps hold miss took four ``BUFx2_ASAP7_75t_R``, and with RVT delay
cells free it took two ``HB4xp67_ASAP7_75t_R``.

Trials
------

Figures from the flow's stage summary, hold at FF after repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Ends under the margin
     - Hold cells
     - Share
     - Hold (ps)
   * - release-2
     - none (clock tree)
     - 2,152
     - 4,084
     - 5.5%
     - +13.4
   * - A
     - chains linked by falling clock arrival inside each leaf
     - 2,216
     - 4,141
     - 5.5%
     - +13.7
   * - B
     - A, hold margin 10 ps
     - 1,536
     - 3,042
     - 4.1%
     - +9.2
   * - C
     - delay cells of every flavour free
     - 2,152
     - 2,263
     - 3.1%
     - -66.4
   * - D
     - C, hold margin 10 ps
     - 1,537
     - 1,625
     - 2.3%
     - -0.3
   * - E
     - C, then a second pass with buffers
     - 2,152 and 99
     - 2,390
     - 3.3%
     - +13.2

Trial A orders each leaf's flops so that every scan link inside a leaf runs
from a later to an earlier clock, which gains a few ps on those links. The
jump between leaves then runs from a leaf's earliest flop to the next leaf's
latest and loses the leaf's whole spread, and the count rose slightly. The
change was dropped.
The 10 ps margin of trials B and D is not kept. Release-1 lost 10.3 ps of hold
from global route to the flow's own extracted report, so a 10 ps margin would
leave the ECO stage hold edits to route on every run.
In trial C the delay cells repaired every end but one, the input of the core
reset synchronizer, whose setup slack is shorter than a delay cell. Trial E
repairs such ends in a second pass with buffers (99 ends, 127 cells).

Trial E, carried on through global route on 3 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Hold cells
     - Densest bin
     - Overflow
   * - release-2
     - +17.8
     - +15.0
     - 74,815
     - 4,328 (5.8%)
     - 70.0%
     - 0
   * - E
     - +13.0
     - +14.9
     - 73,025
     - 2,536 (3.5%)
     - 69.7%
     - 0

Global route added 152 hold cells (buffers, since the delay cells are barred
again after the clock tree). E's worst setup path is
``u_xbar.g_destination[1].valid`` to
``g_pool[1].u_pool.u_queue.disp_data[57]`` at +13.0 ps, 12 levels.

Fix and what is left
--------------------

The technology setup now frees the delay cells of every flavour in use for
hold repair, and the clock-tree stage repairs hold twice, first with delay cells
and then with buffers for the ends that a delay cell would break (the commit
that adds this record). The share at global route falls from 5.8% to 3.5%, still above 3%.
The rest is one hold cell for each of about 2,150 short flop-to-flop ends that
fail the 8 ps uncertainty and 15 ps margin at FF.
Run release-3 then took the change from a clean checkout through detailed
routing and sign-off (SIGNOFF PASS, 2,536 hold cells at global route, hold
+6.6 ps at FF).
