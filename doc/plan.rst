Abacus-WSS plan
===============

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
   * - pool_bypass[p]
     - in
     - 8
     - From each pool, registered: deque empty, nothing pending inside the pool, a free dispatch-queue entry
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
     - From wss_submit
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
   * - pool_load, pool_bypass
     - out
     - 9, 1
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
