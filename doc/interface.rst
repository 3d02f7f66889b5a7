Abacus-WSS interface
====================

This document gives what is seen at the ports and registers of ``abacus_wss``.
It is complete enough to build a testbench and a reference model from.
Internal structure is in the plan (doc/plan.rst) and is not needed here, except
where a rule inside the block decides what the ports show.

In this document D is the head-cache depth (``HEAD_CACHE_DEPTH``, 8 in this
release), a pool is one of the eight deques with its dispatch port, and a cycle
is a clk_core cycle unless another clock is named.

Ports
-----

Every input and output is synchronous to the clock named in the table.
Port delays are those of the specification and are given in doc/plan.rst.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - Scheduling clock, 850 MHz (1.176 ns)
   * - clk_cfg
     - in
     - 1
     -
     - Configuration clock, 425 MHz, rising edges aligned with every second rising edge of clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - Reset of the clk_core domain, active low
   * - rst_cfg_n
     - in
     - 1
     - async
     - Reset of the clk_cfg domain, active low
   * - sub_valid
     - in
     - 1
     - clk_core
     - Submission beat valid
   * - sub_ready
     - out
     - 1
     - clk_core
     - Submission beat accepted at this edge if sub_valid is high
   * - sub_data
     - in
     - 128
     - clk_core
     - Two lanes: lane 0 is bits 63:0, lane 1 is bits 127:64
   * - cpl0_valid, cpl1_valid
     - in
     - 1 each
     - clk_core
     - Completion valid, one per completion link
   * - cpl0_ready, cpl1_ready
     - out
     - 1 each
     - clk_core
     - Completion accepted at this edge if valid is high
   * - cpl0_data, cpl1_data
     - in
     - 48 each
     - clk_core
     - Completion word
   * - disp_valid
     - out
     - 8
     - clk_core
     - Bit c: a job descriptor is offered to engine cluster c
   * - disp_ready
     - in
     - 8
     - clk_core
     - Bit c: cluster c takes the descriptor at this edge
   * - disp_data
     - out
     - 512
     - clk_core
     - Bits 64c+63:64c carry the descriptor for cluster c
   * - axi_awvalid, axi_awready, axi_awaddr[11:0]
     - in/out/in
     -
     - clk_cfg
     - AXI4-Lite write address channel
   * - axi_wvalid, axi_wready, axi_wdata[31:0], axi_wstrb[3:0]
     - in/out/in/in
     -
     - clk_cfg
     - AXI4-Lite write data channel
   * - axi_bvalid, axi_bready, axi_bresp[1:0]
     - out/in/out
     -
     - clk_cfg
     - AXI4-Lite write response channel
   * - axi_arvalid, axi_arready, axi_araddr[11:0]
     - in/out/in
     -
     - clk_cfg
     - AXI4-Lite read address channel
   * - axi_rvalid, axi_rready, axi_rdata[31:0], axi_rresp[1:0]
     - out/in/out/out
     -
     - clk_cfg
     - AXI4-Lite read data channel
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - scan_in, scan_out
     - in/out
     - 16 each
     -
     - Scan chains, connected when scan is inserted; scan_out is 0 in the RTL

In functional use scan_en and test_mode are held at 0.
With test_mode at 1 both reset synchronizers are bypassed, so that the reset
pins reach the flops directly, and every clock gate is open while scan_en is 1.

Handshake
---------

Every link is valid/ready.
A transfer takes place at a rising edge of the link's clock at which valid and
ready are both high.
A source holds valid high and its data unchanged from the cycle in which it
raises valid until the transfer.
The block follows this rule on its outputs and requires it of the sources that
drive its inputs.
Ready may be high without valid.

All outputs of the block come from flip-flops.
Ready outputs are the one exception: each is the AND of a flip-flop and the
inverse of its domain's synchronized reset, so that no transfer is accepted in
a cycle in which the logic behind the port is in reset.
While ``disp_valid[c]`` is low, ``disp_data`` bits 64c+63:64c are zero.
While ``axi_rvalid`` is low, ``axi_rdata`` and ``axi_rresp`` are zero, and while
``axi_bvalid`` is low, ``axi_bresp`` is zero.

Job descriptor
--------------

A job descriptor is 64 bits.
It is taken from the submission link, stored in a pool and offered on a
dispatch port unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 01 for a job
   * - 61:59
     - pool
     - Pool that the job is pushed to (0 to 7)
   * - 58:0
     - payload
     - Opaque to the block

A stolen job keeps its pool field.
It is dispatched on the thief's port, so the pool field of a dispatched
descriptor need not equal its port number.

Submission link
---------------

Each beat on ``sub_data`` holds two lanes of 64 bits.
The kind field, bits 63:62 of a lane, decides what the lane carries.

.. list-table::
   :header-rows: 1

   * - Kind
     - Lane 0
     - Lane 1
   * - 00
     - Empty: no operation; bits 61:0 must be zero
     - Empty: no operation; bits 61:0 must be zero
   * - 01
     - Job descriptor
     - Job descriptor
   * - 10
     - Set-up, first half; lane 1 carries its successor
     - Not allowed
   * - 11
     - Reserved
     - Reserved

A set-up fills the whole beat.
Lane 0 names the counter word and its count, and lane 1 gives the successor
job that is released when the count reaches zero.

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits
     - Field
     - Meaning
   * - 0
     - 63:62
     - kind
     - 10
   * - 0
     - 61:54
     - word
     - Counter word (0 to 255)
   * - 0
     - 53:46
     - count
     - Number of decrements before release, 1 to 255
   * - 0
     - 45:0
     - reserved
     - Must be zero
   * - 1
     - 63:62
     - kind
     - 01
   * - 1
     - 61:59
     - pool
     - Pool of the successor
   * - 1
     - 58:53
     - reserved
     - Must be zero
   * - 1
     - 52:0
     - payload
     - Successor payload

The counter word stores the count, the successor pool and the 53 payload bits.
A released successor is the job descriptor
``{2'b01, pool, 6'b000000, payload[52:0]}``.

Submission errors
~~~~~~~~~~~~~~~~~

The following are submission errors.
Each adds one to ``ERR_SUBMIT``, and the lane, or for a set-up the whole beat,
has no other effect.

* A lane of kind 11.
* Lane 1 of kind 10.
* An empty lane with any of bits 61:0 set.
* A set-up with count 0, a reserved bit set in either lane, or lane 1 of a kind
  other than 01. One error is counted for the beat.

A beat with one good and one bad lane performs the good lane.

Acceptance and order
~~~~~~~~~~~~~~~~~~~~

A beat is accepted into a two-entry input buffer when ``sub_ready`` is high.
It leaves that buffer as a whole, in one cycle, when every job in it can be
pushed and, for a set-up, when the dependency unit can take it.
While a beat waits, the beats behind it wait too, and ``sub_ready`` falls once
the buffer is full.
``sub_ready`` is high exactly while the input buffer holds fewer than two beats,
once the word clear has finished.

Jobs are pushed to their pools in beat order.
When both lanes of a beat name the same pool, lane 0 is pushed first and is
therefore the older entry.

Room and reservations
~~~~~~~~~~~~~~~~~~~~~

Each pool has a count (entries in its deque, not counting the four-entry
dispatch queue), a reservation (armed successors that will be released into it)
and an allowance (stolen entries still to arrive in a running burst).
The block keeps, for every pool::

    count + reservation + allowance <= 256

so that a release always finds room.
A job for pool p is taken from the input buffer only while either of these holds:

* count + reservation + allowance + (pushes in flight to p) < 256, or
* p's deque is empty, no push to p is in flight and p's dispatch queue has a free
  entry, so that the job goes straight to the dispatch queue and takes no deque
  entry.

A beat with two jobs for p needs room for both: the sum under the first rule
must be below 255, or under the second rule p's dispatch queue must have two
free entries.
The second rule lets jobs run when all 256 counter words are armed for their
pool.
A set-up is taken only under the first rule, applied to the successor's pool,
and adds one to that pool's reservation.
The reservation falls by one when the successor is released, or when the set-up
is refused by the dependency unit (see below).

Completion links
----------------

Each completion word is 48 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:40
     - word
     - Counter word (0 to 255)
   * - 39:32
     - decrement
     - Amount subtracted from the count, 1 to 255
   * - 31:0
     - reserved
     - Must be zero

A completion with a reserved bit set or a decrement of zero is a completion
error.
So is one whose word is not armed (count 0), or whose decrement is greater
than the count.
Each completion error adds one to ``ERR_COMPLETION`` and leaves the word as it
was.
A decrement that takes the count to exactly zero releases the successor to its
pool and disarms the word.

The two links are independent.
Each is served in its own order.
Completions of the two links transferred in one cycle are applied link 0
first.
Between completions of different links transferred in different cycles the
order is free, because a completion that loses its bank to the other link
waits in its link's buffer.
A completion is applied, and its release is on its way to the pool, within 8
cycles of its transfer while its link's buffer holds nothing older.
``cpl0_ready`` and ``cpl1_ready`` depend only on the room in the dependency
unit, never on how full a pool is.
Their value in a given cycle is otherwise free, within these rules:

* both are low from the synchronized core reset until the counter-word clear
  has finished (see Resets);
* a completion transferred while ready is high is never lost, and no release
  is dropped;
* both are high in every cycle in which no completion was transferred and no
  set-up was taken in the 16 cycles before, and every released successor has
  already been offered on a dispatch port.

Dependency unit behaviour
-------------------------

Counter word w is stored in bank w[0] at address w[7:1].
Each bank starts one operation a cycle: a completion or a set-up.
A set-up is not taken from the input buffer while either link holds a
completion for its bank, from the edge at which that completion is transferred
until it starts in the bank.
The set-up beat, and the beats behind it, wait in the input buffer meanwhile.
A set-up that has been taken starts in the next cycle, so a completion never
waits for a set-up.
Two completions for one bank that are transferred in one cycle start link 0
first.

A set-up reads its word first.
If the word is armed, the set-up is a set-up error: ``ERR_SETUP`` grows by one,
the word is left as it was, and the reservation that the set-up took is
returned.
Otherwise the word is written with the new count and successor.

Operations on one word see each other in the order in which they were started,
including back-to-back operations in consecutive cycles.

.. list-table:: Requests that meet on one word or bank
   :header-rows: 1

   * - Case
     - Outcome
   * - Two completions for one bank in one cycle
     - Served one after the other, link 0 first
   * - Two completions for one word in one cycle
     - Link 0 is applied first. If it releases, link 1's is then an error (word not armed)
   * - Completions for one word in consecutive cycles
     - Each sees the one before; the sum of decrements is applied
   * - A set-up and a completion for one word
     - A completion transferred after a job from a later beat than the set-up has been dispatched sees the set-up. A completion transferred while the set-up waits in the input buffer, or before, is applied first. For other completions the order is free
   * - Two set-ups for one word
     - Taken in beat order. The second is a set-up error unless the word was released between them

Releases
~~~~~~~~

A released successor is pushed to its pool's tail like a submitted job, through
a release queue.
With that pool's deque and dispatch queue empty and its ``disp_ready`` high, the
successor is on the dispatch port (``disp_valid`` high) no later than 6 cycles
after the edge at which the completion that released it was transferred.
Releases from the two banks in one cycle are pushed in a free order.

Dispatch ports
--------------

Each pool has a dispatch queue of four entries ahead of its port.
``disp_valid[c]`` is high while pool c's queue holds an entry, and the port shows
the oldest.

The owner side of a pool works at the tail of its deque.
A job pushed while the deque is empty and the dispatch queue has a free entry
goes straight to the dispatch queue.
Otherwise it is pushed at the tail of the deque.
Whenever the dispatch queue has a free entry, the pool pops the newest entry of
its deque (last in, first out) into the queue.
With the deque holding more than D entries and ``disp_ready`` high in every
cycle, a pool dispatches one job in every cycle in which no thief is granted
on it.
While a thief is granted on a pool whose deque holds more entries than its head
cache, the refill takes the pool's SRAM port, and the pool makes no owner pop
and takes no push other than a stolen arrival.

Pushes to one pool are served one a cycle, in this order of sources: stolen
arrivals, releases, submissions, in every cycle in which the refill does not
take the pool's SRAM port.
A push and a pop can both take place in one cycle.
The pop then takes the newest entry from before the push, and the pushed job
becomes the newest entry.

Stealing
--------

Thieves take entries from the head of a victim's deque, oldest first.

.. list-table:: Steal rules
   :header-rows: 1

   * - Rule
     - Statement
   * - Idle
     - Pool p is idle when ``STEAL_ENABLE[p]`` is 1, its deque and dispatch queue are empty, and no push is pending inside the pool. A job still in the submission unit's push queue for p does not end idleness
   * - Victim
     - An idle pool requests the pool with the largest count above ``STEAL_THRESHOLD``, taken from a snapshot of the eight counts made one cycle earlier. Ties go to the lowest pool number. A pool that is itself running a steal burst is never a victim. A burst runs from the cycle after the pool's request starts until the last entry granted to it has been pushed into it
   * - Burst
     - A request asks for L = min(``STEAL_BURST``, 254 - reservation) entries. L is added to the thief's allowance and each arrival takes one from it; the rest is returned when the request ends. A pool with L = 0 or less does not request. The two places held back cover the pushes that the submission unit may hold for the pool (at most two) when the request starts
   * - Grant
     - Each victim grants one thief a cycle, round-robin among its requesters. After a core reset a victim's first grant goes to its lowest-numbered requester. Each later grant goes to the first requester after the thief granted last, counting up from that thief's number and wrapping from 7 to 0. The order is kept from one burst to the next and is set back only by ``rst_core_n``
   * - End
     - A request ends when L entries are granted, when the victim's count is no longer above the threshold, or when a steal returns empty. A victim grants in a cycle only if its count two cycles earlier was above the threshold. Clearing ``STEAL_ENABLE[p]`` stops new requests by pool p. A running request goes on until it ends
   * - Last entry
     - With one entry left, an owner pop and a steal in the same cycle go to the owner, and the steal returns empty
   * - Arrival
     - Stolen entries are pushed to the thief in the order taken. The first goes straight to its dispatch queue

A steal returns empty only at a victim count of zero, or under the last-entry
rule.
Because the snapshot is one cycle old and the grant is registered, a victim
that is served in every cycle gives exactly two entries past its threshold.
A thief alone on a victim whose count N changes only by its steals therefore
takes min(L, N - ``STEAL_THRESHOLD`` + 2, N) entries.

With no other thief on the victim, the thief's first stolen entry is on its
dispatch port no later than 6 cycles after the edge at which the thief's last
entry was transferred on its port, provided ``disp_ready`` stays high.

Registers
---------

The registers are on AXI4-Lite in clk_cfg, with 32-bit data and a 12-bit byte
address.
The slave serves one transaction at a time.
At a clk_cfg edge at which the slave is idle, it raises ``axi_awready`` and
``axi_wready`` for one cycle if ``axi_awvalid`` and ``axi_wvalid`` are both
high, and otherwise ``axi_arready`` if ``axi_arvalid`` is high.
``axi_bvalid`` is high from the cycle after the write transfer, and
``axi_rvalid`` from the second cycle after the read address transfer.
When a write and a read are both waiting, the write is served first, so the read
returns the written value.
While writes are held off (see Resets), a waiting read is served first and
returns the value from before the write.
Registers whose value lives in clk_core (counters and pool status) are read from
a copy that is frozen when the read is taken.
The value returned is the one held at a clk_core edge between the read address
transfer and ``axi_rvalid``.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5753_0001 + D * 0x100
     - 31:16 0x5753, 15:8 D, 7:0 revision 1
   * - 0x004
     - STEAL_ENABLE
     - RW
     - 0x0000_00FF
     - 7:0 bit p enables stealing by pool p
   * - 0x008
     - STEAL_THRESHOLD
     - RW
     - 16
     - 8:0 threshold, 0 to 256
   * - 0x00C
     - STEAL_BURST
     - RW
     - D
     - 4:0 burst length, 1 to D
   * - 0x010
     - COMMAND
     - WO
     -
     - 0 CLEAR_COUNTERS: writing 1 clears every event counter; reads as 0
   * - 0x014
     - STATUS
     - RO
     - 0
     - 0 CORE_READY: clk_core is out of reset and the counter-word clear has finished
   * - 0x020 + 4p
     - POOL_STATUS[p]
     - RO
     - 0
     - 8:0 count of pool p, 24:16 reservation of pool p
   * - 0x040
     - JOBS_SUBMITTED
     - RO
     - 0
     - Jobs taken from the submission link, counted in the cycle in which their beat leaves the input buffer
   * - 0x044
     - SETUPS
     - RO
     - 0
     - Set-ups that armed a word
   * - 0x048
     - JOBS_DISPATCHED
     - RO
     - 0
     - Transfers on the dispatch ports
   * - 0x04C
     - STEALS
     - RO
     - 0
     - Entries taken by thieves
   * - 0x050
     - COMPLETIONS
     - RO
     - 0
     - Completions applied without error
   * - 0x054
     - RELEASES
     - RO
     - 0
     - Successors released
   * - 0x058
     - ERR_SUBMIT
     - RO
     - 0
     - Submission errors, counted in the cycle in which their beat leaves the input buffer
   * - 0x05C
     - ERR_SETUP
     - RO
     - 0
     - Set-ups refused because the word was armed
   * - 0x060
     - ERR_COMPLETION
     - RO
     - 0
     - Completion errors
   * - 0x064
     - ERR_CONFIG
     - RO
     - 0
     - AXI accesses answered with SLVERR

Every counter is 32 bits and wraps.
Each counts every event of a cycle, up to eight at once, and shows it no later
than 4 cycles after the event.
The counters from JOBS_SUBMITTED to ERR_COMPLETION live in clk_core.
CLEAR_COUNTERS sets them to zero, and events in the cycle in which the clear
acts are not counted.
ERR_CONFIG lives in clk_cfg and is cleared by the same command.

Error responses
~~~~~~~~~~~~~~~

An access gets ``SLVERR`` (2'b10), changes nothing and adds one to ERR_CONFIG
when:

* address bits 1:0 are not zero, or no register is at the address;
* a write goes to a read-only register;
* a write sets a reserved bit in a byte whose strobe is high;
* a write would leave STEAL_THRESHOLD above 256 or STEAL_BURST outside 1 to D.

Other accesses get ``OKAY``.
The address and read-only rules apply whatever the strobes, so a write to a
read-only or absent register gets ``SLVERR`` even with no strobe set.
A write to a writable register with no strobe set changes nothing and gets
``OKAY``.
A read answered with ``SLVERR`` returns zero data.
A read of COMMAND returns 0.

Commands
~~~~~~~~

CLEAR_COUNTERS acts in clk_core.
It is sent across as a toggle and acts within 4 cycles after the write
response.
Neither reset sends or repeats a command.

Resets
------

Both resets are asynchronous, active low, and each passes a two-flop
synchronizer in its own clock domain.
Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - rst_core_n
     - 8 clk_core cycles (4 clk_cfg cycles)
     - Empties every pool, dispatch queue, release queue and input buffer; sets reservations, allowances, requests and clk_core counters to zero. After the synchronized reset ends the 256 counter words are cleared to zero in 128 cycles
   * - rst_cfg_n
     - 4 clk_cfg cycles (8 clk_core cycles)
     - Sets the configuration registers to their reset values, clears ERR_CONFIG and abandons any AXI transaction. Scheduling goes on with the reset values

The block assumes nothing about the state of its flip-flops and SRAM words
before the first reset.
From any such state, each reset at its minimum low time, alone or together with
the other and in either order, brings its domain to the state described here.
The outputs are undefined until then.

Jobs and set-ups inside the block when ``rst_core_n`` acts are lost.
A transfer accepted in the two cycles before the synchronized reset takes effect
is lost too.

.. list-table:: Ports during and after a reset
   :header-rows: 1

   * - Port
     - Behaviour
   * - sub_ready, cpl0_ready, cpl1_ready
     - Low from the synchronized core reset until the counter-word clear has finished. High again no later than 136 cycles after rst_core_n rises
   * - disp_valid
     - Low from one cycle after the ready outputs of clk_core fall, until a job is pushed
   * - axi_awready, axi_wready
     - Low while clk_cfg is in reset, and while clk_core is in reset or its clear runs (as seen in clk_cfg, up to one clk_cfg cycle later)
   * - axi_arready
     - Low while clk_cfg is in reset. Reads are served while clk_core is in reset and return zero for clk_core registers
   * - axi_bvalid, axi_rvalid
     - Low from one clk_cfg cycle after the ready outputs of clk_cfg fall, until a new access

Because ``disp_valid``, ``axi_bvalid`` and ``axi_rvalid`` fall one cycle of
their own clock after the ready outputs of their domain, a transfer on them can
still take place at the first edge of the synchronized reset.

The lengths above cover the two synchronizer stages and the one flop that
carries each synchronized reset into the other domain, so that the other domain
sees every reset.
While either reset is active, the clk_core side copies the command toggle
without acting on it, so that a reset of either domain alone, at any point of
a command's crossing, neither sends nor repeats a command.
A command acts unless a reset starts before it has acted, that is within 4
cycles after its write response. It then acts at most once.
