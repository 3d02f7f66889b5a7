Abacus-WSS plan
===============

Abacus-WSS is the work-stealing job scheduler of one accelerator complex of the
DPU.
It takes job segments from the host queue manager, keeps them in eight deques,
one for each engine pool, lets idle pools steal from loaded ones, releases
dependent stages when their counts of predecessors reach zero, and hands jobs to
the eight engine clusters.
It is one flat hardened block, ``abacus_wss``, on the ASAP7 kit, with about
50,000 standard cells and ten SRAM macros.
The ports, formats and registers are specified in doc/interface.rst.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Content
   * - wss_submit
     - 1
     - Two-entry input buffer, lane decode and error checks, room check, a two-entry push queue for each pool, set-ups toward the dependency unit
   * - wss_pool
     - 8
     - Push arbiter, deque pointers and count, head cache, SRAM port scheduler, four-entry dispatch queue, reservation
   * - wss_steal
     - 1
     - Snapshot of the counts, victim choice for each thief, round-robin arbiter for each victim, burst counters and allowances
   * - wss_xbar
     - 1
     - Source register at each victim, destination register at each thief, 8 x 8 crossbar of 64 bits
   * - wss_dep
     - 1
     - Completion input buffers at the north edge, one read-modify-write pipeline for each bank with forwarding, release queue, word clear
   * - wss_csr
     - 1
     - AXI4-Lite slave and configuration in clk_cfg, event counters and their frozen copy in clk_core, command toggle
   * - wss_sram_256x64, wss_rf_128x64
     - 8, 2
     - Wrappers of fakeram_256x64 (deque ring) and fakeregfile_128x64 (counter bank)
   * - wss_clock_gate, wss_reset_sync
     -
     - Wrappers of the ICG cell and of the two-flop reset synchronizer

The kit's behavioural models of the two macros cannot be used.
The fakeram_256x64 model ORs each write into the old word, and the
fakeregfile_128x64 model has the ports of a single-port memory.
The project's own models (macros/) are written from the LEF and Liberty pins.
They write plainly, and their read data is unknown after a cycle without a read,
so the RTL never relies on held read data.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - clk_core
     - 1.176 ns (850 MHz)
     - All scheduling logic and the ten macros
   * - clk_cfg
     - 2.352 ns (425 MHz)
     - AXI4-Lite slave and configuration registers

clk_cfg is an edge-aligned half-rate clock from the chip's clock unit.
The two clocks are timed as synchronous in one SDC, with no clock groups.
A path between them is timed over one clk_core period in either direction,
which is the closest pair of edges, so no exception is needed.
The two trees are balanced to each other at the control registers.
Configuration values cross as levels.
The event counters stay in clk_core and are read by clk_cfg from a copy frozen
when the read is taken.
CLEAR_COUNTERS crosses as a toggle and is detected by its edge in clk_core.

Each reset passes a two-flop synchronizer in its own domain.
Every flop behind a synchronizer uses a synchronous reset, because no ASAP7
scan flop has an asynchronous one.
Each synchronized reset is also carried into the other domain through one flop.
While either reset is active, the clk_core side copies the command toggle and
does not detect an edge, so a reset of one domain neither repeats nor invents a
command.

The minimum reset lengths of doc/interface.rst follow from this chain.
A reset asserted for n cycles of its own clock stays asserted for n cycles at
the synchronizer output.
The other domain samples it with one flop, and clk_cfg samples at every second
clk_core edge, so a core reset must last at least two clk_core cycles to be
seen in clk_cfg, and a cfg reset one clk_cfg cycle to be seen in clk_core.
The synchronous resets clear every pipeline in one cycle.
The minimum lengths of 8 clk_core cycles and 4 clk_cfg cycles leave a factor of
two over these figures.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Case analysis
     - Clocks
   * - func
     - constraints/func.sdc
     - scan_en = 0, test_mode = 0
     - as above
   * - shift
     - constraints/shift.sdc
     - scan_en = 1, test_mode = 1
     - both clocks at 10 ns

Scan is full.
There are 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), none of them mixing
clock domains, the longest within 10% of the mean of its domain, stitched by
location after global placement.
Clock gates are ICG cells behind wss_clock_gate with their SE pin on
``scan_en``.
In test mode the reset synchronizers are bypassed, so that the scan patterns
control the resets.

Main sizes
----------

Dispatch queue
~~~~~~~~~~~~~~

A ring pop is issued in cycle n, the SRAM takes the address at edge n+1 and
returns the word in cycle n+1, and the word is written into the dispatch queue
at edge n+2.
It is on the port in cycle n+2 and is transferred at edge n+3 at the earliest,
which frees its entry for a pop issued in cycle n+3.
The round trip is therefore three cycles, and one pop a cycle needs three
entries that are free or in flight.
Ring pops are issued against free entries, counting reads in flight.
The fourth entry absorbs the cycle of the registered ``disp_ready``, so a pool
dispatches one job a cycle with ``disp_ready`` held high while no thief is
granted on it (review finding R1).
The queue takes two writes in one cycle: the data of a ring read that returns,
then a pop from the cache or a push that goes straight to the queue.
The deque protocol model shows that the plan needs this, because the last ring
pop's data lands in the same cycle as the next pop from the cache.

Push and pop in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

The owner side takes a push and a pop in the same cycle.
The pop takes the newest entry and the push is written into its place, so no
pointer moves.
In the ring this is a single SRAM cycle that writes the pushed word and reads
the popped one.
It relies on the macro returning the old word on a write cycle, which is what
the kit's model and the project's model give.
Without it, a pool that is pushed every cycle could not also dispatch every
cycle, and an arrival would block the pop.

Head cache
~~~~~~~~~~

A refill takes two cycles from issue to the cache write, and it takes every free
SRAM cycle.
It wins the port over pushes and ring pops in every cycle in which the pool has
a grant, whether the grant is served or waits.
With priority only in cycles that serve a steal, the deque protocol model found
a grant that waits without limit: arrivals take the port in the serving cycles,
the cache empties, and pushes and ring pops then take the port in turn.
Arrivals still win over refills, and a pool that runs a burst as thief is
never a victim, so the two never meet in one pool.
During a burst the cache therefore stays within two entries of full, and a
burst of D entries from a deep victim is served at one entry a cycle.
The depth D is a parameter of wss_pkg.
It was planned at 12 and may lie between 8 and 16.
It is set after the first synthesis to the value that comes nearest to 50,000
cells (see Sizing), which gave D = 8.

Reservations
~~~~~~~~~~~~

Each armed counter word reserves one place in its successor's pool, so that a
release always finds room and the completion links never wait on a full pool
(review finding R4).
A thief also holds an allowance for the stolen entries still to arrive.
The submission unit takes a job only while the pool's count, reservation,
allowance and queued pushes stay below 256, or when the job can go straight to
an empty pool's dispatch queue.
The second rule keeps a pool usable when all 256 words are armed for it.
Each pool therefore reports two registered flags, ``pool_bypass`` for one free
dispatch-queue entry and ``pool_bypass_two`` for two, so that a beat with two
jobs for one pool is also taken under the second rule.
A release that takes one of those entries before the jobs arrive lowers the
reservation by as much as the job it displaces adds to the count, so count,
reservation and allowance stay within 256.

Release queue
~~~~~~~~~~~~~

``cpl0_ready`` and ``cpl1_ready`` come from flops, so a completion can still be
taken at the edge after the block decides to stop.
Ready is therefore set only while the release queue has room for every release
that the bank pipelines may still produce, plus one release for each
completion that can still be taken.
The current edge counts only for a link whose ready is already high, and the
next edge for both links.
Counting the next edge alone is review finding R7, which the dependency
protocol model reproduces: three releases reach a queue with two free entries.
Counting both edges for both links whatever the ready, as first written, never
raises ready with fewer than four free entries, and the model then deadlocks.

Sizing
------

The planned figures at D = 12 are about 13,300 flops (6,144 in the head caches
and 2,048 in the dispatch queues) and 38,000 other cells, about 8,300 um2 of
cells with scan flops.
The macros take 6,180 um2 (eight fakeram_256x64 of 16.72 x 42.0 um and two
fakeregfile_128x64 of 8.36 x 33.6 um).
At 52% starting utilization, counting cells and macros over the core, the core
is about 27,800 um2, or 197 x 141 um at 1.4:1.
Each step of D moves about 2,200 cells.

The first synthesis of the full RTL (run ``trial-depth``, runs/trial_depth.rst)
gave 66,116 cells at D = 12 and 56,674 at D = 8, buffers and ties aside, so a
step of D moves about 2,360 cells.
The multiplexers that read the head cache and the crossbar take more cells than
planned.
D = 8, the smallest accepted depth, comes nearest to 50,000 and is used.
Its synthesized cell area is 8,163 um2 (8,742 um2 with buffers), which with the
macros gives a core of about 28,700 um2 at 52%.

RTL freeze
----------

The RTL was frozen at commit 8aed42f and has changed twice since: at 21701e9
for three defects that failing tests showed (runs/release_8.rst), and at
a0eae84 so that synthesis keeps the flops of two arrays under their RTL names.
At the freeze the benches reach the coverage bar of 90% of lines and
branches, and CI measures coverage on every landing from then on.
A later RTL change names the report, review finding or failing test that calls
for it.

The outline is fixed from the frozen synthesized area: 8,741.7 um2 of cells
(buffers included) and 6,179.7 um2 of macros, 14,921 um2 in all, over a core
of 28,622 um2 gives 52.1% starting utilization.

.. list-table::
   :header-rows: 1

   * - Area
     - Corners (um)
     - Size (um)
     - Area (um2)
   * - Die
     - (0, 0) to (206.029, 147.166)
     - 206.03 x 147.17, 1.40:1
     - 30,321
   * - Core
     - (2.808, 2.16) to (203.202, 144.99)
     - 200.39 x 142.83, 1.40:1
     - 28,622

The core edges sit on the placement grid (52 sites from the west edge, 8 rows
from the south), and the core holds 529 rows.
flow/config.mk gives these corners as DIE_AREA and CORE_AREA, so a change of
the synthesized area no longer moves the outline, and the floorplan check holds
the starting utilization to 52% within one point.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Content
   * - North
     - about 40 um
     - Submission unit under the sub pins (west half) with the registers at the west end, dependency unit between its two banks under the cpl pins (east half). The banks are flush with the north core edge, with their pins facing each other
   * - Middle
     - 42 um
     - The eight deque SRAMs in one row in pool order, west to east, one in each eighth of the width, R0 with pins west. The channel on each pin side holds that SRAM's hold buffers
   * - South
     - the rest, about 57 um
     - Each pool's cache, controller and dispatch queue in its own eighth, above its dispatch pins. The crossbar's source registers drive a horizontal bus, and each thief's 8:1 multiplexer sits in the thief's slice

Pushes from the north cross the SRAM row on M5 to M7, over the macros, whose
obstructions end at M4.
Macros keep a halo of 2 um.
The completion inputs and ``cpl_ready`` sit in flops at the north edge, since
only about 400 ps of the cycle is left inside the block, and the banks sit
beside them because the read-modify-write loop closes through a bank read in
one cycle.

Power
-----

Signals route on M1 to M7.
The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh joined to
them through via stacks, with M5 straps over the macros to reach their M4
supply pins.
The block is fed from the chip's bumps, modelled as 16 um pads on the M9 straps
at a pitch of 50 um for each rail.
Static drop is at most 3% on each rail, with 1.5 mW for each SRAM at full
activity.

Stage margins
-------------

Each stage's setup margin is set from the drop in worst slack between the end
of that stage's repair and the start of the next stage's, at SS with the SDC's
uncertainty and derates.
The drops below were measured in runs flow-d8 and route-b, whose flow ran with
no setup margin at any stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at its end (ps)
     - WNS at the next stage's start (ps)
     - Drop (ps)
     - Margin for the next run (ps)
   * - Placement
     - +12.3
     - -109.0 (clock tree built, before repair)
     - 121.3
     - 120
   * - Clock tree
     - +0.1
     - -62.8 (global route, before repair)
     - 62.9
     - 60
   * - Global route
     - +0.3
     - -9.7 (detailed route, extracted)
     - 10.0
     - 10

The placement drop comes almost entirely from clock-gate enables: the gate's
clock pin is early in the built tree, so its enable path loses the insertion
delay below the gate, which ideal clocks at placement do not show.
A margin of 120 ps on every endpoint would cost area on paths that do not drop,
so it is applied only to clock-gate enable pins, and the placement margin
elsewhere is the clock-tree figure.
flow/config.mk sets them as WSS_SETUP_MARGIN_PLACE (60), WSS_SETUP_MARGIN_ICG
(60 more on the enables, whose gates' clock pins are taken 60 ps earlier while
the placement repair runs with ideal clocks), WSS_SETUP_MARGIN_CTS (60) and
WSS_SETUP_MARGIN_GRT (10).
``make stage-margins`` measures the drops again on each run; the RC fit note
gives the table of the last run beside the margins used.
Sign-off itself carries only the 35 ps setup and 8 ps hold uncertainty and the
5% OCV.

Clock tree
----------

Each clock is built by the tree builder with balanced levels. Register sinks
are clustered at most 20 to a leaf within 20 um, so that a leaf loads about
30 fF: 50 um clusters gave 60 fF leaves and 68.6 ps of clock slew at TT
against the 60 ps limit (run signoff-1). The 169 clock gates hang on a tree of
their own (clusters of 4 within 30 um), and each gate's branch is then
brought to the free registers' mean arrival at SS within 10 ps by clock
buffers ahead of the gate or a stronger gate. The SRAM clock pins are taken
off the tree before it is built and each joins the nearest register leaf on a
buffer of its own.

The tree builder clusters sinks only on clock nets of more than 200 sinks.
The gated nets (16 to 128 sinks) get an H-tree down to about 15 sinks a
leaf, and their leaf buffers stay at the branch points while the sinks are
shared between branches by capacity, so a leaf buffer could sit 8 to 23 um to
one side of its sinks. The extracted clock slew follows the distance from
the leaf driver to its farthest load (correlation 0.82 over release-4's 1,362
leaves), and one such leaf read 64.8 ps at TT (run release-4). After the tree
is built, each leaf buffer is therefore moved to the point of least largest
Manhattan distance to its loads, on a free row and site, and held there
through the stage's detailed placement (flow/cts_leaves.tcl). On release-4's
placement this took the leaves that reach past 20 um from 117 to 21 and the
farthest reach from 54.7 to 32.2 um (run clock-leaf-1).

Hold repair
-----------

The flow repairs hold at FF after the clock tree and again after global
routing, with a margin over the 8 ps uncertainty that depends on the kind of
end. Register D pins and ports take 15 ps, SRAM inputs 22 ps and scan links
(a register output to the next register's SI pin) 10 ps. Each margin covers
the largest drop of hold slack from the global-route estimate to extraction at
FF among the ends that repair left within 10 ps of their margin.
``make hold-margins`` measures it on every full run and fails when an end of
any class dropped by more than its margin.

.. list-table:: Hold drop from global route to extraction at FF, run release-9 (commit 1170579)
   :header-rows: 1

   * - Ends
     - Margin in release-9 (ps)
     - Margin now (ps)
     - Ends counted
     - Median drop (ps)
     - 99th percentile (ps)
     - Largest (ps)
   * - register D pins and ports
     - 15
     - 15
     - 296
     - 1.77
     - 6.95
     - 7.63
   * - SRAM inputs
     - 15
     - 22
     - 302
     - 2.56
     - 13.00
     - 19.01
   * - scan links
     - 10
     - 10
     - 4,356
     - 0.56
     - 2.07
     - 9.42

The ends counted are those within 10 ps of the margin that applies now, on
release-9's tables (runs/margins_1.rst). In release-10, the first run with
these margins, the largest drops were 11.21 ps at register D pins and ports,
14.75 ps at SRAM inputs and 5.57 ps at scan links.
A scan link is a short wire between two registers of one clock leaf or of
neighbouring leaves, without logic, so its estimate and its extraction agree
closely. The SRAM inputs drop most. Their shortest paths start at the submission
unit's registers at the north edge and cross to the macro row with little
logic, and the estimate gives their long nets up to half again the extracted
capacitance, so the data arrives 13 ps earlier once extracted while the two
clock arrivals move together.
repair_timing takes one margin, so the SRAM inputs get theirs from a hold
uncertainty on the twelve macro clock pins during the first pass: a pin's
uncertainty replaces the clock's for the checks at that pin, and 15 ps there
gives 22 ps of margin at a repair margin of 15. The repair first turns the SI
checks off and repairs the functional ends, then removes the pin uncertainty
and repairs every end to 10 ps.

Delay cells (``HB1xp67`` to ``HB4xp67`` of every flavour in use) are barred
everywhere except in hold repair after the clock tree. The resizer takes the one with the most delay
for its area, the RVT ``HB4xp67``. A second pass then repairs with buffers the
few ends whose setup slack is shorter than a delay cell, such as the reset
synchronizers' inputs. Hold repair after global routing uses buffers, because
the misses left there are a few ps and a delay cell on a completion input cost
4.1 ps of setup (run hold-2). The ECO stage frees the delay cells again and puts one
on each end that its repair leaves under the margin.

Unit interfaces
---------------

Every unit below runs on clk_core unless stated, takes ``clk`` and ``rst``
(synchronous, active high, the synchronized core reset) and ``scan_en`` for its
clock gates.
A descriptor is ``logic [63:0]``.
Counts of events are unsigned vectors wide enough for the most events of one
cycle.
Signals named ``*_valid``/``*_ready`` between units follow the handshake of
doc/interface.rst, with the transfer in the cycle in which both are high.

wss_submit
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - sub_valid, sub_data, sub_ready
     - in, in, out
     - 1, 128, 1
     - Submission port. sub_ready is a flop ANDed with ``~rst`` and with ``clear_done``
   * - clear_done
     - in
     - 1
     - From wss_dep: the counter-word clear has finished
   * - pool_load[p]
     - in
     - 8 x 9
     - From each pool, registered: count + reservation + allowance after the last edge
   * - pool_bypass[p], pool_bypass_two[p]
     - in
     - 8, 8
     - From each pool, registered: deque empty, nothing pending inside the pool, and one (two) free dispatch-queue entries
   * - push_valid[p], push_desc[p], push_ready[p]
     - out, out, in
     - 8, 8 x 64, 8
     - Submission push to each pool. The unit keeps a two-entry push queue for each pool; its entries are the pushes in flight
   * - reserve_inc[p]
     - out
     - 8
     - One-cycle pulse: a set-up for a successor in pool p left the input buffer at this edge
   * - setup_valid, setup_word, setup_count, setup_successor, setup_ready
     - out, out, out, out, in
     - 1, 8, 8, 56, 1
     - Set-up to wss_dep. setup_successor is {pool[2:0], payload[52:0]}
   * - ev_jobs_submitted, ev_err_submit
     - out
     - 2, 2
     - Events this cycle

wss_dep
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - cpl0_valid, cpl0_data, cpl0_ready, and cpl1_*
     - in, in, out
     - 1, 48, 1
     - Completion ports, registered at the north edge. Ready is a flop ANDed with ``~rst`` and ``clear_done``
   * - setup_valid, setup_word, setup_count, setup_successor, setup_ready
     - in, in, in, in, out
     -
     - From wss_submit. setup_ready is low while either completion link holds a completion for the set-up's bank, in its port flops or its queue
   * - release_valid[p], release_desc[p], release_ready[p]
     - out, out, in
     - 8, 8 x 64, 8
     - Released successors, one channel for each pool
   * - unreserve0[p], unreserve1[p]
     - out
     - 8, 8
     - One-cycle pulses from bank 0 and bank 1: a refused set-up returns its reservation in pool p
   * - clear_done
     - out
     - 1
     - Low from reset until the 256 words are cleared
   * - ev_setups, ev_completions, ev_releases, ev_err_setup, ev_err_completion
     - out
     - 2, 2, 2, 2, 3
     - Events this cycle

wss_pool (eight, parameter ``POOL``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - push_valid, push_desc, push_ready
     - in, in, out
     - 1, 64, 1
     - Submission push from wss_submit
   * - release_valid, release_desc, release_ready
     - in, in, out
     - 1, 64, 1
     - Release push from wss_dep; taking it lowers the reservation by one
   * - arrival_valid, arrival_desc
     - in, in
     - 1, 64
     - Stolen entry from the crossbar's destination register; always taken in its cycle
   * - reserve_inc, unreserve0, unreserve1
     - in
     - 1 each
     - Reservation changes
   * - allowance
     - in
     - 5
     - From wss_steal: stolen entries still to arrive for this pool as thief
   * - pool_load, pool_bypass, pool_bypass_two
     - out
     - 9, 1, 1
     - Registered, to wss_submit
   * - count, reservation
     - out
     - 9, 9
     - Registered deque count and reservation, to wss_steal and the status registers
   * - empty
     - out
     - 1
     - Registered: deque and dispatch queue empty, no push pending inside
   * - grant
     - in
     - 1
     - From wss_steal, registered: a thief is granted this pool's head entry this cycle
   * - steal_served, steal_empty, steal_desc
     - out, out, out
     - 1, 1, 64
     - Same cycle as grant: the head entry is taken (steal_desc, into the crossbar's source register), or the steal returns empty. Neither means the grant waits for a refill and is repeated
   * - disp_valid, disp_data, disp_ready
     - out, out, in
     - 1, 64, 1
     - Dispatch port, straight from flops
   * - ev_dispatched
     - out
     - 1
     - Event this cycle

wss_steal
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - steal_enable, steal_threshold, steal_burst
     - in
     - 8, 9, 5
     - Configuration, as levels from clk_cfg
   * - count[p], reservation[p], empty[p]
     - in
     - 8 x 9, 8 x 9, 8
     - From the pools
   * - grant[v], grant_thief[v]
     - out
     - 8, 8 x 3
     - Registered grant to victim v and the thief it serves
   * - steal_served[v], steal_empty[v]
     - in
     - 8, 8
     - From the victims
   * - arrival_valid[t]
     - in
     - 8
     - From the crossbar: an entry reaches thief t this cycle
   * - allowance[t]
     - out
     - 8 x 5
     - To each pool
   * - ev_steals
     - out
     - 4
     - Entries served this cycle

wss_xbar
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - load[v], thief[v], desc[v]
     - in
     - 8, 8 x 3, 8 x 64
     - Victim v's served entry and its thief, into v's source register
   * - arrival_valid[t], arrival_desc[t]
     - out
     - 8, 8 x 64
     - Thief t's destination register

wss_csr
~~~~~~~

The AXI4-Lite slave and configuration registers in clk_cfg, the event counters
and their frozen copy in clk_core, the command toggle and the reset crossings.
It takes every ``ev_*`` vector, ``count`` and ``reservation`` of each pool, and
``clear_done``, and gives ``steal_enable``, ``steal_threshold`` and
``steal_burst``.
