Release-8
=========

``make signoff NUM_CORES=12`` from a fresh clone into an empty build folder,
on the RTL after its first change since the freeze. The clone was taken of a
side branch that holds the RTL alone (commit 8ec3f1d), so that the layout
could start while the tests and documents were finished. Its rtl/, macros/,
constraints/ and flow/ are identical to main at commit 21701e9, which lands the
change, and no stage of the flow reads anything else. The run started at
14:34 UTC.

RTL change
----------

Three defects of the RTL frozen at 8aed42f were mended in one change.

A beat with two jobs for one pool stopped the submission link when 255 or 256
counter words were armed for that pool. Lane 0 could not use the empty-pool
rule beside a second job for the same pool, and lane 1 needed room for two
under the room rule, so no rule admitted the pair. Each pool now also reports
``pool_bypass_two`` (deque empty, no ring pop in flight, two free
dispatch-queue entries), and a pair for one pool with nothing queued for it
is taken under that flag.

A stream of set-ups to one bank held a completion for that bank out, because
a held set-up won its bank in every cycle and ``setup_ready`` was high
whenever the word clear had finished. ``setup_ready`` is now low while
either link holds a completion for the set-up's bank, in its port flops or
its queue.

Two earlier versions of this mend were laid out and stopped during their
clock trees. The first (attempt 1, commit db2a0da) looked only at the head
of each link's queue. With it the case ``dep_setup_stream`` measured 7
cycles from the completion's transfer to the successor on its port, against
the bound of 6, because a set-up taken in the cycle of the transfer still
started first. The second (attempt 2, commit 8d8d2cc) indexed the links'
bank flags with ``setup_word[0]``, which left ``setup_ready`` unknown in
four-state simulation until the first beat, as the dependency unit's
four-state unit test (``xcheck_tb``) showed. The version laid out here
selects the bank with a multiplexer.

The release arbiter indexed each half with ``2'(int'(turn) + k)``, a signed
expression. Under IEEE 1800 rules positions 2 and 3 read out of range as x,
so in Icarus Verilog no successor was released to pools 2, 3, 6 and 7.
Verilator and the flow's Yosys read the index as unsigned. The index is now
``2'(turn + 2'(k))``. The only other index built from a cast of a signed
loop variable, ``others[3'(i) + pointer]`` in the steal arbiter, is unsigned
because ``pointer`` is.

.. list-table:: Tests of the change
   :header-rows: 1

   * - Test
     - RTL at 8aed42f
     - Mended RTL
   * - bench ``test=cases``, part ``dep_two_job_beat`` (254, 255, 256 words armed)
     - fails at 255: the pair not on port 2 106 cycles after its transfer (bound 6)
     - pair out in 3 and 4 cycles at each count
   * - bench ``test=cases``, part ``dep_setup_stream`` (banks 0 and 1, links 0 and 1)
     - fails: successor on port 5 58 cycles after the completion's transfer
     - 6 cycles in all four
   * - bench ``test=cases``, part ``dep_release_every_pool``
     - passes (Verilator reads the index as unsigned)
     - 41 successors, each within 6 cycles
   * - ``make sim-icarus`` (four-state top level)
     - fails: 12 of 41 successors within 6 cycles, pool 2 never served
     - 41 of 41, XCHECK PASS
   * - unit ``submit_tb``
     - fails: two jobs at load 255 and 256 did not bypass into the dispatch queue
     - passes
   * - unit ``dep_tb``
     - fails: a set-up taken while a link holds a completion for its bank
     - passes
   * - unit ``xcheck_tb`` (four-state)
     - fails: pools 2, 3, 6 and 7 get no release
     - passes
   * - ``make model`` (dependency model with the set-up register)
     - fails: a completion loses its bank to a set-up taken after it
     - passes, 646,038 states

Stages
------

The clone was moved to main's commits 21701e9 (the change with its tests and
documents) at 14:41 and 9ac3604 (ten passes a route attempt in the ECO
stage) at 14:45, during placement, before any stage that reads them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - Hold cells
   * - Synthesis
     - 2.0
     -
     -
     - 56,820 (buffers and ties aside)
     -
   * - Floorplan
     - 1.2
     -
     -
     -
     -
   * - Placement
     - 7.4
     - +60.0
     - -4.1
     - 67,793
     - 0
   * - Clock tree
     - 12.9
     - +55.3
     - +9.5
     - 72,553
     - 1,692 (2.3%)
   * - Global route
     - 7.2
     - +14.5
     - +10.0
     - 72,762
     - 1,899 (2.6%)
   * - Detailed route
     - 91.5
     -
     -
     -
     -
   * - Final report
     - 4.2
     - -2.2 (TNS -4.3)
     - +4.9
     -
     -

Placement, clock tree and global route figures include each stage's setup
margin (60, 60 and 10 ps). The densest 10 x 10 um bin is 67.1% at global
route, none over 70%, and global route ends with no overflow. The detailed
route left 20,462, 3,663, 2,489, 52, 2, 2 and 0 violations after its seven
passes, with 623,793 um of wire and 856,244 vias (peak 28.9 GB).

ECO
---

::

    [INFO FLW-0981] eco before: setup -2.2 ps (TNS -4.3), hold 5.7 ps, 0 slew violations
    [INFO FLW-0982] eco: 4 new, 1 resized, 0 vt swaps, 0 removed cells; 11 nets to route
    [INFO FLW-0985] eco: 67722 nets held as fixed wiring, 0 named for rerouting

Its first route attempt left 75, 5, 2 and then 1 violation, a short on M2
between the new net ``net14686`` and the held net ``net11479``, through its
ten passes (about 35 minutes). With twenty passes, as before commit 9ac3604,
the attempt would have held that marker about 20 minutes longer. The
attempt failed as designed, and make routed the held net again::

    Error: eco_route.tcl, 209 eco: 1 violations remain after the detailed route, see .../6_eco_drc.rpt (nets net11479 net14686)
    eco: route attempt 1 left violations, their 2 nets are routed again
    [INFO FLW-0967] eco: net11479 routed again for a violation of the earlier attempt
    [INFO FLW-0985] eco: 67721 nets held as fixed wiring, 1 named for rerouting

The second attempt left 76 violations after its first pass and none after
its second (2,296 s of detailed routing), with no antenna violation, and
every one of the 67,721 held nets is identical to the base. The ECO stage
took 1 h 34 min from its edits to the merged GDS (16:42 to 18:16). Its
report::

    before: setup -2.2 ps (TNS -4.3) at slow, hold 5.7 ps at fast, 0 slew violations
    after: setup 9.6 ps (TNS 0.0) at slow, hold 6.6 ps at fast, 0 slew violations

No ECO script or patch is specific to an earlier layout: the ECO stage is the
flow's own, and it ran on this layout unchanged.

Sign-off
--------

``make signoff`` then ran ``signoff run`` on the ECO's database (18:17 to
18:30)::

    FAIL  rtl          5 of 6 items passed, 758 s
            fail registers: 1107 of 11857 registers' next states differ from the RTL: u_dep.u_release.g_half[0].g_pool[0].payload[0], ...
            note: 37 registers of the RTL have no partner: u_dep.u_release.older[4][10], ...
            note: 29 registers of the final netlist have no partner: u_dep.u_release.older[0][12], ...
    SIGNOFF FAIL abacus_wss (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: gatesim on the synthesized and the final netlist
(24 of 24, the new cases among them), equiv (every register of the final
netlist proved equal to the synthesized one), and in the rtl check itself
the ports, all 564 outputs, the clocks, resets and macro inputs.

The registers that differ sit behind two unpacked arrays that the flow's
synthesis takes for memories: the release queue's age matrix ``older``
(12 words of 12 bits) and the steal unit's count comparisons ``at_least``
(8 words of 8 bits). Synthesis merges their words into wider ones and names
the flops by merged word and bit, so that ``older[0][13]`` of the netlist is
``older[1][1]`` of the RTL (the nine undecided points are exactly such
diagonal bits). Those registers then have no partner or the wrong one and start
from different states in the random runs. The release payloads, the slot
valid bits and the steal unit's thieves read these arrays. The list also
holds the crossbar's destination registers (520 unmatched), which do not read
them directly; that they fail only through the two arrays is expected but not
shown. The RTL at 8aed42f, synthesized again on this machine, gives the same
merged names, so the cause is not the RTL change. Release-7 passed the check
on the earlier machine; its netlist is not kept, so how its synthesis named
these flops was not checked.

The fix keeps each slot's and each row's bits in a register of its own
(commit after this record), and synthesis then names them
``g_slot[i].age`` and ``g_snapshot[v].row`` with no memory left; it needs a
new layout.

Figures of this run::

    func setup at SS +10.5 ps, hold at FF +6.7 ps; shift setup at SS +4.58 ns
    clock slew at TT 33.4 ps (at most 60); mean register clock arrivals at SS
      349.6 ps (clk_core) and 373.6 ps (clk_cfg), at FF 220.5 and 220.0 ps
    0 DRC violations, LVS 7 of 7, static IR drop 1.36% VDD and 1.52% VSS
    power 53.0 mW on the workload (estimate), 623,774 um of wire, 856,273 vias
    cell area 10,465 um2, 58.7% of the core with the macros

Project checks
--------------

The other 14 steps of ``make signoff`` passed, ending at 18:39: the
four-state check, the final floorplan targets and their failing input, the
scan shift simulation (16 chains, 11,880 flops) and its failing input, the
views and their check with its failing input, the RC fit and comparison with
its failing input, the stage margins and the hold margins with their failing
input.

The RC comparison has every one of the 500 worst paths inside 5% for the
first time (ratio 0.9632 to 1.0405), where release-3 to release-7 had 3 to 5
ready outputs outside.

.. list-table:: Stage margins, run release-8 (setup at SS, ps)
   :header-rows: 1

   * - Stage
     - Margin used
     - WNS at its end
     - WNS at the next stage's start
     - Drop
   * - Placement
     - 60 (120 on clock-gate enables)
     - +60.0
     - -84.2 (clock tree built, before repair)
     - 144.2
   * - Clock tree
     - 60
     - +55.3
     - +5.7 (global route, before repair)
     - 49.6
   * - Global route
     - 10
     - +14.5
     - -2.2 (detailed route, extracted)
     - 16.7

The drop from placement to the clock tree is 144.2 ps, against 74.9 ps in
release-3, and more than the placement margin. The clock tree's repair
recovers it (+55.3 ps at its end), so the margin did not cost the run, but
it is no longer set from this run's drop. The global route margin of 10 ps
is 6.7 ps short of its drop, which the ECO's 4 new cells took up.

Not run or not met
------------------

* The rtl check fails as above, so the run is not signed off.
* The lock check is not applicable in the clone, which has no locked limits
  beside it; CI compares them.
