RC fit
======

The flow estimates wire parasitics before detailed routing from a resistance and
a capacitance per um for each routing layer. These values are fitted to OpenRCX
extraction of this block's routed database, and the global-route estimate made
with them is then compared with extraction on the worst setup paths.

Fit
---

``make rc-fit`` extracts the routed database with the kit's OpenRCX rules
(``rcx_patterns.rules``, whose one process corner serves the slow corner) and
writes one line for each routed signal and clock net to ``nets.tsv``: the total
extracted capacitance with coupling, the total resistance, the routed length on
each layer and the via count on each cut layer. ``fit.py`` then fits the signal
nets by least squares, with every coefficient held at zero or above:

- net capacitance against the routed length on each layer,
- net resistance against the routed length on each layer and the via count on
  each cut layer, so that via resistance is fitted as a term of its own.

M1 and any other layer that the signal nets use are fitted as well, so that
they don't bias M2 to M7, but only M2 to M7 and the vias are written. The
``set_wire_rc`` values for signal and clock are the fitted layer values weighted
by the length that the signal nets and the clock nets route on each layer. The
fit stops with an error when a layer from M2 to M7 carries less than 100 um of
signal routing or fits to zero.

.. list-table::
   :header-rows: 1

   * - Output
     - Contents
   * - ``layer_rc.tcl``
     - ``set_layer_rc`` and ``set_wire_rc`` commands in the libraries' units (kohm and fF per um)
   * - ``fit.rpt``
     - routed length and fitted values by layer, and the spread of the per-net error
   * - ``nets.tsv``
     - extracted totals and routing usage by net

Comparison
----------

``make rc-compare`` times the routed database with its extracted SPEF at the slow
corner, takes the 500 worst setup endpoints by slack, and times the same
endpoints on the global-route database with `estimate_parasitics
-global_routing`` and the fitted file. Both sessions read ``constraints/func.sdc`
as the flow does. The path delay is the data arrival less the capture clock's
latency at the register, or the data arrival at a port or a ``set_max_delay``
endpoint. The check fails when any ratio of estimated to extracted delay lies
more than 5% from 1, or when fewer than 500 paths were compared.

``compare.py`` exits with status 1 for paths outside the tolerance and 2 for a
missing or malformed table, so ``make rc-compare-fails`` can require the first.
That target runs the comparison with ``tests/cases/rc_scaled.tcl``, about twice
the fitted resistance and capacitance, and passes only if the comparison
completes and fails.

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
     - extracted SPEF, or an RC file to estimate the reference with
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

An RC file is sourced after the flow's ``layer_rc.tcl``, so it needs to set only
the values it changes. The timing sessions run on every call, because their
inputs are chosen by variable.
