ECO run eco-1 on the routed database (stopped)
==============================================

flow/eco.tcl was run on route-b's final database to answer the misses of
signoff-1, on 8 threads.
Its edits went as planned, and its timing before the edits equals sign-off's
(both read OpenRCX parasitics with the same rules)::

    [INFO FLW-0981] eco before: setup -9.7 ps (TNS -15.6), hold 8.7 ps, 26 slew violations
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO FLW-0983] eco: clknet_leaf_84_clk_core_regs split, 7 of 15 sinks moved, worst edge 78.5 ps
    [INFO FLW-0983] eco: clknet_leaf_67_clk_core_regs split, 9 of 19 sinks moved, worst edge 82.9 ps
    [INFO FLW-0982] eco: 102 nets routed again

Besides these, four delay cells (HB4xp67) were placed ahead of the two reset
synchronizers' first stages.

The detailed route that followed did not stay incremental.
After ``global_route -end_incremental`` the router assigned tracks for every
net of the block (364,189 vertical and 258,794 horizontal wires, as in a full
route), and its first pass reported 1,056,363 violations at 30% of the die
after 16 minutes, with the wires of the untouched nets still in place::

    Completing 20% with 0 violations.
    Completing 30% with 1056363 violations.
    Completing 40% with 1056363 violations.

The run was stopped at 40% of that pass (23 minutes), since it would have
taken longer than the full route.
The likely cause is that the incremental global route rewrote the guides of
every net, so the router treated the block as unrouted while its old wires
remained as obstacles.
The next attempt routes only the 102 touched nets, by keeping every other
net's guides or by routing the touched nets alone, and is judged by the pass's
first report before it is left to run.

No database came out of this run, so sign-off stays on route-b's database and
the misses of signoff-1 stand in signoff/pending.
