hold-2
======

Clock-tree and global-route trials on the placed database of run release-3
(commit e689374), to bring the hold cells under 3% of the cells. Release-3
had 2,536 hold cells at global route, 3.5% of 73,025. Each trial ran the
flow's clock-tree and global-route stages on a copy of release-3's
``3_place.odb`` on 4 threads (t4 and t5 only the global route, on t2's clock
tree, on 6 threads).

Cause
-----

Release-3 repaired every hold end to 15 ps over the 8 ps uncertainty at FF.
That margin was set from the worst drop of hold slack from global route to the
routed database. The drop was measured again on release-3, end by end, from
the global-route estimate to extraction at FF, with the test pins free as the
flow times them (``make hold-margins`` on release-3's build, now a step of
``make signoff``).

.. list-table:: Drop of hold slack, ends within 10 ps of the 15 ps margin, release-3
   :header-rows: 1

   * - Ends
     - Count
     - Median (ps)
     - 99th percentile (ps)
     - Largest (ps)
   * - functional (D pins, SRAM inputs, ports)
     - 649
     - 0.66
     - 10.61
     - 13.39
   * - scan links (SI pins)
     - 4,032
     - 0.59
     - 1.90
     - 5.31

Half of release-3's hold cells at the clock tree (1,208 of 2,390) sat on scan
links, whose drop is far smaller than the margin. A scan link is a short wire
between registers of one leaf or of neighbouring leaves, without logic, so the
estimate and extraction agree on it. The largest drops are on SRAM inputs and
on D pins behind the short nets that the estimate overstates.

Setting the SI checks off disables the scan links' hold checks
(``set_disable_timing -from CLK -to SI`` on the scan flops), while case
analysis on ``scan_en`` does not, because the SI checks of the kit's scan flops
carry no condition. The repair therefore runs twice: functional ends to 15 ps
with the SI checks off, then every end to the scan margin.

Trials
------

t1 to t3 change the clock-tree and global-route stages, t4 and t5 only the
global route. Figures from the flow's stage summaries, setup at SS and hold at
FF after repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells at the clock tree
     - Hold cells at global route
     - Setup at global route (ps)
     - Hold at global route (ps)
   * - release-3
     - none
     - 2,390 (3.3%)
     - 2,536 (3.5%)
     - +13.0
     - +14.9
   * - t1
     - scan links 10 ps, delay cells also after global route
     - 1,974 (2.7%)
     - 2,098 (2.9%)
     - +7.5
     - +10.0
   * - t2
     - t1 and a clock buffer at the ``clk_core`` pin
     - 1,890 (2.6%)
     - 2,012 (2.8%)
     - +6.9
     - +10.0
   * - t3
     - t2 with scan links at 8 ps
     - 1,776 (2.5%)
     - 1,886 (2.6%)
     - +7.6
     - +8.1
   * - t4
     - t2, only ``HB1xp67`` after global route
     - 1,890 (2.6%)
     - 2,018 (2.8%)
     - +11.0
     - +10.0
   * - t5
     - t2, buffers only after global route
     - 1,890 (2.6%)
     - 2,021 (2.8%)
     - +11.0
     - +10.0

In t1 to t3 the worst setup path at global route is a completion input
(``cpl0_data[40]`` to ``u_dep.u_link0.capture_data[40]``, 3 levels). Its hold
repair after global route took an ``HB4xp67`` of 107 to 113 ps at SS where a
buffer of 30 ps would do, because the resizer picks the cell with the most delay
for its area. With buffers after global route (t5) that path leaves the list and
the worst path is again ``u_xbar.g_destination[1].valid`` to
``g_pool[1].u_pool.u_queue.disp_data[57]`` (+11.0 ps), at 9 more cells.

The clock buffer at the ``clk_core`` pin (t2) is there for the RC fit
(doc/rc_fit.rst). It also took the estimated mean arrival at the registers
from 425.4 to 379.2 ps at SS and removed 84 hold cells at the clock tree.

Fix and what is left
--------------------

The flow now repairs hold by endpoint class, functional ends to 15 ps and scan
links to 10 ps, with delay cells after the clock tree and buffers after global
routing (t5, the commit that adds this record). 10 ps and not the 8 ps of t3
keeps the scan links 4.7 ps above the largest drop measured. The hold cells at
global route fall from 2,536 (3.5%) to 2,021 (2.8%) on release-3's placement.
Whether the extracted hold stays positive is known only after a detailed route,
and ``make hold-margins`` checks the drop again on every full run.
