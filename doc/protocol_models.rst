Abacus-WSS protocol models
==========================

Two Murphi models check the ordering rules of the block before its RTL is
trusted: one pool's deque controller and the dependency pipeline.
Each is written cycle by cycle, with one rule that fires one clock cycle and
takes the port inputs of that cycle as parameters, so that every combination of
inputs is explored from every reachable state.
Both run with rumur under ``make model``, outside CI, on three checker threads.
A run fails when the checker reports an error or runs past 300 seconds.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
   * - model/murphi/deque.m
     - head cache 2, ring 4, deque limit 4, dispatch queue 4, burst 2
     - 12,832
     - 287,616
     - 2 s
   * - model/murphi/dep.m
     - 2 words a bank, counts up to 2, skids of 2, release queue 2
     - 646,038
     - 5,426,370
     - 132 s

Run times include the liveness phase and were taken on three threads.

Deque controller
----------------

The model holds one pool: the head cache with its refill slot, the SRAM ring
with one port and read data in the cycle after the read, the dispatch queue
with its credits, and the count.
Around it are the push sources (stolen arrivals, releases, submissions), the
grant from the steal unit and ``disp_ready``.
A reference deque beside it takes every push at the tail, every owner pop from
the tail and every steal from the head.

Every pushed entry is given a value that no entry in the pool holds, and the
checks are:

* an owner pop takes the newest entry of the reference and a steal the oldest;
* an entry is delivered once, into the dispatch queue or to a thief, and never
  twice;
* the cache, the refill in flight and the ring hold exactly the reference
  entries in order, and every live entry is in the deque or in a read in
  flight, so none is lost;
* the count equals the entries in the cache and the ring;
* the dispatch queue never overflows and takes at most one write a cycle, and
  the ring never overflows;
* a stolen arrival is never refused;
* a grant that neither is served nor returns empty is repeated for at most two
  cycles, not counting cycles in which a stolen arrival holds the SRAM port;
* from every state the pool can drain (deque and dispatch queue empty, no read
  in flight), which is checked as a rumur liveness property.

The inputs are free in every cycle within what the other units guarantee.
Releases and submissions hold their valid until taken.
A new push is offered only while count, allowance and the pushes waiting stay
within the deque limit, which stands for the room rule of the submission unit.
Stolen arrivals come only out of an allowance of two entries that is granted
while the pool is idle and may end early, and a grant may come in any cycle.

The model leaves out the descriptor fields and the submission unit's push queue
and registered ``pool_load``, whose room rule it takes as given.
The dispatch queue is kept as an occupancy, since an entry is checked when it is
written and the queue itself is a plain FIFO.
The steal unit is kept as the grant input and the allowance.
A larger size also passes: a ring of 6 with a deque limit of 6, a head cache of
2 and a burst of 3 gives 595,638 states in 117 s.
``make model`` keeps the smallest size, at which every collision above already
occurs.

Dependency pipeline
-------------------

The model holds two banks of two counter words, a two-entry skid for each
completion link behind a registered ``cpl_ready``, one read-modify-write stage
in each bank with the forwarding register of the last write, the release queue
and the set-up register.
Each bank is arbitrated as in the RTL: the held set-up, then link 0, then
link 1, except that a link 1 completion that lost its bank to link 0 goes
first in the next cycle.
That turn adds no states, because it follows from the skid heads and their
wait counts, but it is set in reachable states (an invariant that it is never
set fails after 2,176 states).
The bank returns old data on a read at the edge of a write to the same address.
A reference applies every operation to its word when the operation starts, in
start order, and each operation carries its reference outcome to the write.

The checks are:

* every completion and set-up gives at its write the outcome of the reference
  (new count, release, error or refusal), so every decrement is applied exactly
  once and in start order;
* every word that reaches zero has one release owed, and every release that
  leaves the queue pays one owed release of its word;
* a set-up on an armed word is refused, leaves the word as it was, and returns
  its reservation by a pulse at its write;
* the reservation always equals the armed words, the owed releases, the
  held set-up and the refused set-ups still in the pipeline;
* the skids and the release queue never overflow, so no completion or release
  is dropped;
* a completion at the head of its skid loses its bank to the held set-up only
  in its first cycle there, and waits at most two cycles in a row, one for the
  set-up and one for a completion from the other link;
* from every state the pipeline can drain, and both ready outputs can rise
  again, checked as liveness properties.

Completions on either link may name any word with either decrement, including
words that are not armed and decrements larger than the count.
A set-up may be offered in any cycle for any word, and an offer that is not
taken may be changed or withdrawn in the next cycle.
The pool takes the head of the release queue in any cycle or holds it.

The model leaves out the word clear after reset, the successor pool and payload
(the release carries its word), the event counters, and the ordering between a
set-up and completions that passes through dispatch, which involves the
engines.
The links have no port flops in the model, so a completion is at its skid head
in the cycle after its transfer.
There it can lose its bank to a set-up taken in the cycle of the transfer, a
cycle that the RTL spends in the port flops.
Set-ups always arm a word with the largest count.
With set-up counts of 1 and 2 the search passes 3.2 million states and takes
293 s before the liveness phase starts, so the run cannot finish within the
limit.
Lower counts are still reached through decrements.

Decisions not stated in the plan
--------------------------------

The models settle the following points, which the plan leaves open.
The specification should state them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Decision
   * - wss_pool
     - The refill wins the SRAM port in every cycle with a grant, whether the grant is served or waits. Only a stolen arrival takes the port from it.
   * - wss_pool
     - A grant is served only from a cache entry that holds its data. When the head slot is a refill whose data lands in this cycle, the grant waits one cycle, unless the last-entry rule returns it empty.
   * - wss_pool
     - A refill issued in a cycle that serves a steal may take the cache slot that the steal frees.
   * - wss_pool
     - Whether a push goes to the dispatch queue, the cache or the ring is decided from the registered state, so a push never uses a slot freed in the same cycle.
   * - wss_pool
     - The dispatch queue takes one write a cycle. A cache pop, a pop of the landing refill and a push straight to the queue wait while the word of a ring pop lands.
   * - wss_pool
     - Between a push (release or submission) and an owner pop at the tail the order is free. The model allows either in every cycle.
   * - wss_dep
     - The room check for ``cpl_ready`` needs free release-queue entries for every completion in the skids and the bank stages, one for each link whose ready is high now, and two for the next edge.
   * - wss_dep
     - A link's ready also needs its skid to keep one entry free after this edge, counting a transfer whenever ready is high, so ``cpl_valid`` reaches only the north-edge flops.
   * - wss_dep
     - ``setup_ready`` is low while either link holds a completion for the bank of the set-up at the input, from the edge of its transfer until it starts. The held set-up starts in its bank in the next cycle, ahead of both links, while a completion transferred at the edge that took it is still in the port flops.

Counterexamples
---------------

Each rule below was broken on purpose or taken as the plan words it, and the
model was run again.
The traces are shown in short and each became a directed case for the
top-level testbench.

.. list-table::
   :header-rows: 1

   * - Rule
     - Trace
     - Case
   * - Last entry: steal served together with an owner pop (broken on purpose)
     - Four pushes fill the dispatch queue, a fifth goes to the cache (count 1). The queue transfers one entry, and in the next cycle the grant and the owner pop both take the entry. The checker reports the entry delivered twice after 88 states.
     - deque_last_entry
   * - Refill wins the port only in cycles that serve a steal (plan as worded)
     - Two submissions fill the cache. Two grants take both cache entries while two stolen arrivals go to the ring, the second taking the port from the refill, so the cache is empty and the ring holds two entries. The next grant waits, and pushes and ring pops take the port in turn. With a limit of 10 waiting cycles the checker still fails, so the wait has no bound.
     - deque_grant_waits_for_refill
   * - Dispatch queue with one write a cycle and no stall
     - The last ring pop is issued, the ring is empty, and in the next cycle the ring word lands while the pool pops its newest cache entry. Two writes reach the queue in one cycle.
     - deque_ring_to_cache_pop
   * - No forwarding of the bank write (broken on purpose)
     - A set-up arms word 0, and a second set-up for word 0 starts in the next cycle. It reads the old count 0 during the first write and arms the word again instead of being refused (1,225 states).
     - dep_back_to_back
   * - Room check counting only the next edge (review finding R7)
     - Set-ups arm words 0, 2 and 1 in consecutive cycles. With ready high, link 1 sends a completion for word 0, and in the next cycle ready is still high and both links send completions for words 1 and 2. All three reach zero with the pool holding the queue, and the third release finds the two-entry queue full.
     - dep_release_queue_full
   * - Room check counting two edges of both links whatever the ready (plan as worded)
     - With a release queue of two entries, ready never rises from the empty state, and the liveness check on the ready outputs fails at once.
     - dep_ready_rises

Cases in the top-level testbench
--------------------------------

Every case above runs in the top-level testbench from the ports, in run
test=cases (``+only=NAME`` runs one part alone).
The bench may not look inside the block, so each case shows from the ports
that its alignment was reached before it judges the outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Reached in the bench
   * - deque_last_entry
     - ``disp_ready[0]`` is raised for one cycle at 17 offsets, which moves the owner pop one cycle each time. Payload 6 goes from the owner at one offset to the thief at the next, so the pop met the grant at the first of the two. The run fails without such a pair
   * - deque_grant_waits_for_refill
     - The waiting grant of the model needs a victim that receives stolen entries, and a pool running a burst is never a victim, so the RTL cannot reach it. The bench reaches the nearest state: pool 2 steals from pool 1 as soon as pool 1's own burst from pool 0 allows, at 15 offsets, while pool 1 is submitted to and popped in every cycle. The run fails unless at one offset pool 2 gets D entries from pool 1 on consecutive edges while the submission link waits and port 1 runs dry, which is the refill holding the push and the pop
   * - deque_ring_to_cache_pop
     - The extra job is offered at nine offsets around the last ring pops, and one run has none. In every run port 3 shows the queue's four and then the deque newest first on consecutive edges, with the extra job anywhere after the four
   * - dep_back_to_back
     - The two set-up beats are taken on consecutive edges, which the run checks, and the second is refused. A fence then orders the completions, which meet the word on consecutive edges from the two links
   * - dep_release_queue_full
     - Pool 5 holds its jobs so that pool 0 steals a burst from it, and both links run at full rate from pool 0's first stolen entry. A second phase releases into pool 0 while seven thieves keep it granted, so that its refills hold the releases for longer than the queue lasts. The run fails unless both links are held by ready in each phase, and a room check that counts only the next edge drops a release in the second phase
   * - dep_ready_rises
     - Both completions transfer in one cycle. Ready must be high in the cycle before, and on both links in the 20 cycles from 8 cycles after both successors are on port 1

Findings on the plan
--------------------

The Head cache section of the plan gives the refill the port only in cycles in
which the pool serves a steal.
A waiting grant serves nothing, so a refill that it waits for can be held off
for as long as pushes and ring pops use the port, and the steal latency then has
no bound.
The refill must win the port in every cycle with a grant.

The dispatch queue needs either two writes a cycle or the stall above, and the
plan states neither.

The plan gives no depth for the release queue.
Read literally, its ``cpl_ready`` rule (room for the pipeline and for two more
edges of completions) deadlocks with fewer than four entries.
Counting the current edge only while ready is high removes the deadlock at any
depth of two or more and still never drops a release.

Differences from the RTL
------------------------

The deque model makes a cache pop or a direct push wait one cycle when the data
of the last ring pop lands in the dispatch queue, so its queue takes one write
a cycle.
The RTL's dispatch queue takes both writes in that cycle instead (see the plan,
Dispatch queue), which the model does not check.
The RTL also serves a push and a pop of one pool in the same cycle, which the
model does not.

