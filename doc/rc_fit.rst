RC fit and stage margins
========================

Before detailed routing the flow estimates wire parasitics from a resistance
and a capacitance per um for each routing layer and a resistance for each cut
layer. The values for M2 to M7 and V1 to V6 are fitted to OpenRCX extraction of
this block's routed database. The fit in force was made on the routed database
of run route-b (RTL ``8aed42f``) and is kept in ``flow/layer_rc_fit.tcl``,
which ``make rc-fit-update`` writes. Every figure in this note is from run
route-b on RTL ``8aed42f``.

Values
------

The kit's values come from the platform's ``setRC.tcl`` and are given there in
the libraries' units (kohm and fF per um). The table gives both in ohm/um and
fF/um. M1 is not fitted, so the kit's M1 values stay in force. M8 and M9 carry
only the power grid and are set by the flow's own setup (8.4 and 8.9 ohm/um,
0.147 fF/um).

.. list-table:: Per-layer values, fitted on route-b (RTL 8aed42f)
   :header-rows: 1

   * - Layer
     - Routed signal length (um)
     - R fitted (ohm/um)
     - R kit (ohm/um)
     - C fitted (fF/um)
     - C kit (fF/um)
   * - M1
     - 0
     - not fitted
     - 70.42
     - not fitted
     - 0 (1e-10)
   * - M2
     - 93,277.5
     - 29.75
     - 46.23
     - 0.1904
     - 0.1845
   * - M3
     - 189,677.8
     - 31.30
     - 36.33
     - 0.1602
     - 0.1540
   * - M4
     - 110,838.9
     - 18.01
     - 20.31
     - 0.1978
     - 0.1894
   * - M5
     - 63,708.0
     - 18.99
     - 19.30
     - 0.1600
     - 0.1716
   * - M6
     - 33,625.8
     - 11.87
     - 11.86
     - 0.1699
     - 0.1761
   * - M7
     - 13,217.5
     - 12.50
     - 12.53
     - 0.1603
     - 0.1470

.. list-table:: Via resistance, fitted on route-b (RTL 8aed42f)
   :header-rows: 1

   * - Cut
     - Signal vias
     - R fitted (ohm)
     - R kit (ohm)
   * - V1
     - 231,486
     - 17.55
     - 17.2
   * - V2
     - 442,931
     - 17.72
     - 17.2
   * - V3
     - 114,473
     - 17.75
     - 17.2
   * - V4
     - 19,614
     - 12.18
     - 11.8
   * - V5
     - 6,015
     - 12.20
     - 11.8
   * - V6
     - 821
     - 8.63
     - 8.2
   * - V7
     - 0
     - not fitted
     - 8.2
   * - V8
     - 0
     - not fitted
     - 6.3

The placement estimate uses one value for all signal wires and one for all
clock wires (``set_wire_rc``). The fit writes each as the fitted layer values
weighted by the length that the signal nets or the clock nets route on each
layer.

.. list-table:: Wire values, route-b (RTL 8aed42f)
   :header-rows: 1

   * - Wires
     - R fitted (ohm/um)
     - R kit (ohm/um)
     - C fitted (fF/um)
     - C kit (fF/um)
   * - signal
     - 24.75
     - 32.32
     - 0.1747
     - 0.1733
   * - clock
     - 25.97
     - 51.40
     - 0.1757
     - 0.1445

Stages that read the values
---------------------------

The flow's setup writes a ``layer_rc.tcl`` that sources the kit's
``setRC.tcl``, then ``flow/layer_rc_fit.tcl``, then sets M8 and M9. The
setup exports it as ``LAYER_PARASITICS_FILE``, which every stage of
OpenROAD-flow-scripts sources when it loads the design. The fitted values are
therefore read by every estimate made before detailed routing: placement and
the repairs after it (``estimate_parasitics -placement``), the clock tree and
its repairs, and global route with the repairs after it
(``estimate_parasitics -global_routing``). After detailed routing, timing uses
OpenRCX extraction and none of these values.

Fit
---

``make rc-fit`` extracts the routed database with the kit's OpenRCX rules
(``rcx_patterns.rules``, whose one process corner serves the slow corner) and
writes one line for each routed signal and clock net to ``nets.tsv``: the total
extracted capacitance with coupling, the total resistance, the routed length on
each layer and the via count on each cut layer. ``fit.py`` then fits the
77,833 routed signal nets of route-b by least squares, with every coefficient
held at zero or above:

- net capacitance against the routed length on each layer,
- net resistance against the routed length on each layer and the via count on
  each cut layer, so that via resistance is fitted as a term of its own.

Every layer that the signal nets use is fitted, so that no unused layer biases
M2 to M7, but only M2 to M7 and the vias are written. The 1,828 clock nets are
not fitted and serve only to weight the clock wire value. The fit stops with an
error when a layer from M2 to M7 carries less than 100 um of signal routing or
fits to zero.

The resistance of a net follows from its routing, and the fit reproduces it
closely. The capacitance of a net also depends on its neighbours, which the
fit can't see, so the error for a single net is much larger.

.. list-table:: Error of the fit for a single net, route-b (RTL 8aed42f)
   :header-rows: 1

   * - Quantity
     - Median
     - 90th percentile
     - 99th percentile
   * - capacitance
     - 11.9%
     - 32.8%
     - 77.0%
   * - resistance
     - 0.3%
     - 0.9%
     - 1.6%

Summed over classes of nets, the fitted capacitance has no bias with net
length: for every length class from under 2 um to 160 um the fit predicts
within 4.0% of the extracted total. It is biased with position. Of the signal
nets of 5 um and longer, the 594 whose pins all lie within 6 um of one die edge
are predicted 20.7% high (median 18.6%), and the 1,087 within 10 um 15.8% high.
The 9,814 whose pins are not all within 20 um of one edge are predicted 0.8%
low. Near the edge a wire has fewer neighbours to couple to, and a value per
layer can't follow that.

.. list-table:: Outputs
   :header-rows: 1

   * - Output
     - Contents
   * - ``layer_rc.tcl``
     - ``set_layer_rc`` and ``set_wire_rc`` commands in the libraries' units (kohm and fF per um)
   * - ``fit.rpt``
     - routed length and fitted values by layer, and the spread of the per-net error
   * - ``nets.tsv``
     - extracted totals and routing usage by net

Comparison on the final run
---------------------------

``make rc-compare`` times the routed database with its extracted SPEF at the
slow corner and takes the worst setup path to each of the 500 worst endpoints
by slack. It then times the path between the same startpoint and endpoint on
the global-route database with ``estimate_parasitics -global_routing`` and the
fitted file. Both sessions read ``constraints/func.sdc`` as the flow does.
The path delay is the data arrival less the capture clock's latency at the
register, or the data arrival at a port or a ``set_max_delay`` endpoint, so
the launch clock's latency is part of every port path. The check fails when
any ratio of estimated to extracted delay lies more than 5% from 1, when an
estimated path starts elsewhere than its extracted path, or when fewer than 500
paths were compared.

The startpoint is taken from the extracted path because the worst path to an
endpoint need not be the same under the two parasitics. Clock reconvergence
pessimism removal credits a path for the clock tree that its launch and capture
registers share, so the path with the least slack is not always the longest.
Timed to the endpoint alone, release-9's one miss
(``g_pool[4].u_pool.load_partial[5]``, 1.0532) set an estimated path from
``u_dep.u_link1.count[1]`` against an extracted one from
``u_submit.head[126]``; the extracted path from ``u_dep.u_link1.count[1]``
is 1097.8 ps long, against 1134.8 ps estimated (runs/margins_1.rst).

The figures in this section are those of the run named here. In run
release-10 (commit a7a5669, RTL a0eae84), the last full run, every one of the
500 paths lies inside 5% (ratio 0.9581 to 1.0331). Release-9's databases,
compared again path by path, also give 500 of 500 (0.9868 to 1.0347;
runs/margins_1.rst). In release-8 (commit 21701e9) every one of the 500
endpoints lay inside by the earlier comparison (ratio 0.9632 to 1.0405). In
release-3 (commit e689374) the earlier comparison failed on five paths.

.. list-table:: Comparison, run release-3 (commit e689374)
   :header-rows: 1

   * - Quantity
     - Value
   * - paths compared
     - 500
   * - ratio estimated/extracted
     - 0.9692 to 1.0732
   * - paths outside 5%
     - 5

.. list-table:: Paths outside 5%, run release-3 (commit e689374)
   :header-rows: 1

   * - Endpoint
     - Extracted (ps)
     - Estimated (ps)
     - Ratio
   * - ``cpl1_ready``
     - 732.0
     - 785.6
     - 1.0732
   * - ``axi_awready``
     - 171.5
     - 183.3
     - 1.0685
   * - ``axi_wready``
     - 170.8
     - 182.3
     - 1.0674
   * - ``cpl0_ready``
     - 762.3
     - 813.0
     - 1.0664
   * - ``axi_arready``
     - 167.2
     - 177.2
     - 1.0603

The same five ports were outside in release-1 and release-2 (worst 1.0856 on
``axi_awready``), and four of them in route-b. The diagnosis below was made on
route-b's databases, whose paths run through the same reset gate and port
wires.

Attempts on the paths outside
-----------------------------

Three changes have been tried on these paths, each at a cause found in the
diagnosis below. None changes the bar or the path set.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Compared on
     - Paths outside 5%
     - Worst ratio
   * - 1
     - Per-layer values fitted on route-b's extraction, read by every estimate before detailed routing
     - release-1, release-2, release-3
     - 5 in each
     - 1.0856, 1.0856, 1.0732
   * - 2
     - The fit made again on release-3's own routed database
     - release-3
     - 5
     - 1.0772
   * - 3
     - A ``BUFx16f_ASAP7_75t_L`` at the ``clk_core`` pin, which drives the wire to the root of the tree
     - release-4 (commit 7cd7eed)
     - 3
     - 1.0876

The second fit moves no value by more than 4.7% (M3 capacitance from 0.1602 to
0.1677 fF/um) and leaves the same five paths outside, a little worse, although
it is fitted on the very database that it is compared with. The route-b values
therefore stay in force. The clock buffer takes ``cpl0_ready`` from 1.0664 to
1.0370 and ``cpl1_ready`` from 1.0732 to 1.0469, because the clock input net,
the largest error in their launch latency, is now driven by a strong buffer
instead of the port's modelled ``BUFx2``. The three AXI ready paths stay
outside (``axi_awready`` 1.0876, ``axi_wready`` 1.0865, ``axi_arready``
1.0786). Their error is the wire capacitance of nets that run along the west
die edge and the pin stubs of short nets, which no value per layer can follow.
In release-8 they are not among the 500 worst setup paths (the 500th has
76.3 ps of slack), and ``cpl0_ready`` lies inside at 1.0405, so the
comparison passes there. The estimate's error on the AXI ready ports was not
measured in that layout, where they have more slack.

``compare.py`` exits with status 1 for paths outside the tolerance and 2 for a
missing or malformed table, so ``make rc-compare-fails`` can require the first.
That target runs the comparison with ``tests/cases/rc_scaled.tcl``, about twice
the fitted resistance and capacitance, and passes only if the comparison
completes and fails.

Paths to axi_awready and axi_wready
-----------------------------------

The two paths start at the reset input ``rst_cfg_n`` and run through the reset
bypass to the two ready outputs. They are timed under the ``set_max_delay`` of
1176 ps from the reset pins, less the 940 ps output delay, so the required time
is 236 ps. Every cell of the paths lies within 4.4 um of the west die edge, and
the three ports are M4 pins on that edge. The table follows ``axi_wready``.
The path to ``axi_awready`` shares every net up to ``net451`` and differs
only in the last buffer and port net.

.. list-table:: Path to axi_wready, run route-b (RTL 8aed42f)
   :header-rows: 1

   * - Net
     - Driver and loads
     - Routed on
   * - ``rst_cfg_n``
     - port (M4 pin at y = 74.3 um) to ``input318`` (BUFx2)
     - M2 2.9 um, M3 3.3 um, M4 0.2 um
   * - ``net317``, ``_054182_``, ``_054183_``
     - ``input318``, NOR2x1 ``_105318_``, AOI21x1 ``_105319_``, to BUFx6f ``place10978``
     - M2 and M3, 0.5 to 1.3 um each
   * - ``net10976``
     - ``place10978`` to INVx1 ``_105320_`` and three others, 34 um north
     - M3 33.9 um, M2 1.2 um, M4 0.9 um
   * - ``_054184_``
     - ``_105320_`` to NOR2x2 ``_112047_``
     - M3 0.4 um
   * - ``net451``
     - ``_112047_`` to the output buffers ``output489`` and ``output452`` (BUFx2)
     - M3 31.1 um, M2 0.6 um
   * - ``axi_wready``
     - ``output489`` to the port (M4 pin, 2.7 um away)
     - M4 2.9 um, one via on each of V1 to V3

``compare.rpt`` gives the ratio as estimated over extracted, and the estimate
is the higher one. The estimate's worst transition is the rising output
(226.52 ps) and extraction's is the falling one (214.40 ps, the rising one
214.04 ps). Both run through the same nets, and either transition of the
estimate lies 10.7 to 12.5 ps above either of extraction.

Stage by stage on the rising path, the cell delays of the estimate are
216.45 ps against 201.55 ps extracted (+14.90 ps), while its wire delays are
10.06 ps against 12.47 ps (-2.41 ps). The estimate is high because the cells
drive more load, not because the wires are slower. The largest single step is
the NOR2x2 ``_112047_`` driving ``net451``, at 35.77 ps against 29.90 ps with
6.45 fF against 4.82 fF of load. Its slower edge adds another 1.55 ps in the
output buffer.

``make rc-diag`` measures what each net contributes. The added delay is the
drop in the estimated path delay when that net takes its extracted parasitics.
The estimate here is the flow's, with the constraints read first (228.90 ps).

.. list-table:: Nets of the path to axi_wready, run route-b (RTL 8aed42f)
   :header-rows: 1

   * - Net
     - Pin C (fF)
     - Wire C estimated (fF)
     - Wire C extracted, ground + coupling (fF)
     - R estimated (ohm)
     - R extracted (ohm)
     - Added delay (ps)
   * - ``rst_cfg_n``
     - 0.52
     - 1.249
     - 0.400 + 0.220
     - 300
     - 280
     - +3.83
   * - ``net317``
     - 1.47
     - 0.358
     - 0.151 + 0.022
     - 200
     - 145
     - +0.98
   * - ``_054182_``
     - 1.07
     - 0.160
     - 0.050 + 0.050
     - 134
     - 94
     - +0.52
   * - ``_054183_``
     - 1.16
     - 0.202
     - 0.044 + 0.036
     - 141
     - 85
     - +1.25
   * - ``net10976``
     - 2.15
     - 6.033
     - 1.632 + 4.917
     - 1386
     - 1589
     - -2.41
   * - ``_054184_``
     - 2.45
     - 0.328
     - 0.048 + 0.003
     - 178
     - 119
     - +1.93
   * - ``net451``
     - 1.04
     - 5.411
     - 1.873 + 1.912
     - 1218
     - 1149
     - +7.27
   * - ``axi_wready``
     - 10.00
     - 0.663
     - 0.209 + 0
     - 133
     - 106
     - +1.02

With every net extracted, the estimated session gives 214.50 ps, 0.10 ps from
extraction, so the cell models and the constraints agree. The difference lies
wholly in the parasitics of these eight nets.

The term that the estimate gets wrong is the wire capacitance of the nets that
run along the die edge. Over the path it is 2.84 fF too high, and ``net451``
alone accounts for 1.63 fF of that (+43%) and 7.27 ps. With its routed lengths
the fit predicts 5.10 fF for ``net451`` where OpenRCX finds 3.78 fF. The wire
has 0.119 fF/um against the fitted 0.160 fF/um of M3, because it has few
neighbours next to the edge. The input net ``rst_cfg_n`` is extracted at
0.097 fF/um, and the port wire of ``axi_wready`` at 0.072 fF/um of M4 against
the fitted 0.198 fF/um. The four short nets add 4.68 ps between them. Their
estimated wire includes a stub at each pin and is 1.6 to 6.4 times the
extracted one, and three of them are driven by x1 cells. ``net10976`` is the
one net that is estimated low (-0.52 fF).

The other terms are small:

- Resistance is within 6% on the long nets (``net451`` 1218 against 1149 ohm).
  The estimate's pin access (a V1 and V2 stack at each pin, 17.6 to 17.8 ohm
  per via) makes the short nets 40% to 65% more resistive than extraction. With
  under 0.4 fF on each, this costs less than 0.1 ps.
- The fitted via resistances lie 2% to 5% above the kit's and have no
  visible effect on these paths.
- The output load of 10 fF (``set_load``) is the same in both sessions and
  dominates the output buffer's load either way.
- The port's own wire is 2.9 um of M4 from the buffer to the pin. Extracted,
  it has 0.209 fF and 106 ohm, which give 1.12 ps of wire delay. The flow's
  estimate gives it 0.663 fF and 133 ohm (+1.02 ps).

On route-b, ``rc-compare`` still estimated the parasitics before it read the
constraints. In that order the nets of the output ports lose their estimate,
and the four checked here (the two ready ports, ``cpl0_ready`` and
``cpl1_ready``) carried no wire capacitance and no wire delay. That is why its
figures then (226.52 and 226.99 ps) lie below the flow's estimate, which reads
the constraints first (228.90 ps for ``axi_wready``, ratio 1.0676, and
229.94 ps for ``axi_awready``, ratio 1.0705). It reads them first since
commit 5eecb18.

No value per layer can remove the miss without hiding it. As described under
Fit, the fitted capacitance is unbiased by net length and 0.8% low away
from the die edges. Lowering M3 or M4 to suit the edge strip would make the
estimate optimistic for every other net.

The other two paths outside, to ``cpl1_ready`` and ``cpl0_ready``, are port
paths from ``u_core_reset.second_stage``, so their delay includes the launch
clock's latency. The estimated latency at that register is 458.20 ps against
415.23 ps extracted. This accounts for 43.0 ps of the 58.1 ps and 46.4 ps by
which the two paths are high. Of the 43.0 ps, 25.6 ps arise at the clock input
net ``clk_core`` (96 um on M6) and the first buffer after it. That net is
estimated at 18.69 fF of wire against 12.42 fF extracted, which slows the
input transition from 136.6 to 184.4 ps. Without the latency the data parts
differ by 4.5% and 1.1%. The signal-fitted values predict the 1,828 clock nets'
capacitance 6.7% high in sum. Attempt 3 above puts a buffer at the pin for
that reason.

Diagnosis target
----------------

``make rc-diag`` runs ``scripts/rc_fit/net_compare.tcl`` on the routed database
with the extracted SPEF and on the global-route database with the estimate,
for the endpoints in ``RC_DIAG_ENDPOINTS``. It writes both path reports
(``report_checks -fields {slew cap input_pins fanout}``) and, in
``net_compare.rpt``, the path delay of each session and a line for each net of
the worst path: the pin capacitance, the estimated and the extracted wire
capacitance, the extracted ground and coupling parts, both resistances, and the
delay that the estimate adds on the net. The added delay is found by giving the
estimated session each net's extracted parasitics in turn, in path order,
with the net's coupling capacitors grounded, so the lines add up to the whole
difference. The estimate is timed twice, once with the constraints read after
it as ``rc-compare`` does and once with the constraints read first as the flow
does. The target fails when the two sessions' worst paths run through
different nets.

Variables
---------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``RC_FIT_WORK``
     - ``$(VIEWS_WORK)/rc_fit``
     - output folder
   * - ``RC_ROUTED_ODB``
     - ``$(VIEWS_ODB)`` (6_final.odb)
     - routed database
   * - ``RC_REFERENCE``
     - ``$(VIEWS_WORK)/abacus_wss_slow.spef``
     - extracted SPEF, or an RC file to estimate the reference with (``rc-diag`` takes a SPEF only)
   * - ``RC_GRT_ODB``
     - ``5_1_grt.odb`` of the flow
     - global-route database
   * - ``RC_FILE``
     - ``$(RC_FIT_WORK)/layer_rc.tcl``
     - RC file for the estimate
   * - ``RC_SCALED_FILE``
     - ``tests/cases/rc_scaled.tcl``
     - RC file that must fail
   * - ``RC_PATHS``
     - 500
     - paths compared
   * - ``RC_TOLERANCE``
     - 0.05
     - allowed relative delay error
   * - ``RC_DIAG_WORK``
     - ``$(VIEWS_WORK)/rc_diag``
     - output folder of ``rc-diag``
   * - ``RC_DIAG_ENDPOINTS``
     - ``axi_awready axi_wready``
     - endpoints that ``rc-diag`` follows
   * - ``RC_DIAG_FILE``
     - ``flow/layer_rc_fit.tcl``
     - RC file for the estimate of ``rc-diag``
   * - ``RC_DIAG_SDC``
     - ``constraints/func.sdc``
     - constraints of ``rc-diag``

An RC file is sourced after the flow's ``layer_rc.tcl``, so it needs to set only
the values it changes. The timing sessions run on every call, because their
inputs are chosen by variable.

Stage margins
-------------

The flow repairs setup at placement, at the clock tree and at global route
with a margin that covers the drop in worst slack to the start of the next
stage (see the plan, Stage margins). Sign-off itself carries only the SDC's
35 ps setup and 8 ps hold uncertainty and the 5% OCV.

.. list-table:: Margins used and drops, runs flow-d8 and route-b (no margins) and release-10 (commit a7a5669)
   :header-rows: 1

   * - Stage
     - Margin used (ps)
     - Drop measured without margins (ps)
     - WNS at the stage's end in release-10 (ps)
     - WNS at the start of the next stage's repair in release-10 (ps)
     - Drop in release-10 (ps)
   * - Placement
     - 60, and 120 on clock-gate enables
     - 121.3, almost all on clock-gate enables
     - +20.2
     - -56.7 (clock tree built)
     - 76.9
   * - Clock tree
     - 60
     - 62.9
     - +42.0
     - -32.5 (global route)
     - 74.5
   * - Global route
     - 10
     - 10.0
     - +11.1
     - +5.3 (detailed route, extracted, before the ECO stage)
     - 5.8

Each margin was set to the drop that it covers, rounded down to 10 ps, and the
placement figure was split between the enables and the rest. The placement
repair cannot reach its margin (it ends at +20.2 ps against 60), so the tree
starts 56.7 ps short, and the clock-tree repair recovers it. The clock-tree
drop of release-10 is one path, the dependency bank's write data
(``u_dep.g_bank[1].u_bank.u_bank.u_macro/wdata_in[54]``), the worst path at
both stages, which one resized gate closed at global route. It was 37.4 ps in
release-9 and 51.6 ps in release-3. The global-route drop lies inside its
margin, and the ECO database signs off at +6.0 ps. The margins stay as set,
since each stage's repair recovered the drop before it.
``make stage-margins`` writes the table of a run from its stage reports and the
ECO stage's extracted figure.
