Design review
=============

The plan was reviewed against the requirements before design work started.
The review worked concrete cases through the plan step by step and kept only
the faults that it could show with a failing case.
A second round of cases on the same plan followed (C1 to C5).
The plan was then fixed, and every row below names the test or run that covers
it.
Runs are those of the top-level bench (``make test``), named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A pool with 100 entries and ``disp_ready`` held high. With a two-entry dispatch skid and a registered ready, a ring pop is issued only against a free slot, and each slot is held for the whole read and transfer. The pool dispatches 2 jobs in 3 to 5 cycles, so the throughput figure reads 400 to 670 against 1000.
     - serious
     - Four-entry dispatch queue, deeper than the three-cycle round trip. Ring pops are issued against free entries, counting reads in flight. No register stage between the controller and the SRAM.
     - test=workload prints ``pool_ops_per_kcycle`` (goal at least 1000). test=deque checks one dispatch a cycle with every deque deeper than the cache.
   * - R2
     - Cache holds A, ring holds B, count 2. A refill of B is issued, after which B is neither in the cache nor in the ring. In the next cycle an owner pop and a steal both take A, and B is lost, or a push lands ahead of B.
     - serious
     - A refill reserves its cache slot at issue and is the newest cache entry from then on. Pushes go behind it, the last-entry rule counts it, and a pop that selects it takes the SRAM read data and cancels the cache write.
     - Deque protocol model. test=deque: steal and owner pop in one cycle while a refill is in flight, at counts 1, 2 and 3.
   * - R3
     - Victim with 150 entries pushed every cycle. Refills win the port only below two cached entries, so a thief gets 2 of its 12 entries and then an empty steal. Ring pops every cycle starve refills altogether.
     - serious
     - A refill takes every free port cycle and wins over pushes and ring pops in every cycle in which the pool serves a steal. A grant that finds the cache empty while the ring holds entries waits for the refill. A steal returns empty only at count 0 or under the last-entry rule.
     - test=deque: bursts from a victim that is pushed or popped every cycle, with the burst lengths and the longest uncontended steal latency printed (bound 6 cycles).
   * - R4
     - Pool 5 holds 256 entries. A release for pool 5 waits at the head of the release queue, the queue fills and ``cpl_ready`` falls. An engine that cannot post its completion takes no job, so pool 5 never drains.
     - serious
     - Each pool reserves room for the successors armed for it. A submission is taken only while count plus reservation stays below 256.
     - test=dependency: a pool filled to its limit with successors armed for it while completions arrive. The completion links never wait on the pool's fill level.
   * - R5
     - After an odd number of commands the clk_cfg toggle and the clk_core copy are both 1. ``rst_cfg_n`` alone clears the toggle and clk_core sees an edge, so a command runs that nobody wrote. A reset of clk_core alone, or a write taken during it, repeats or loses a command.
     - serious
     - Each synchronized reset is carried into the other domain. While either is active, clk_core copies the toggle and detects no edge. Writes are held off during the core reset and the word clear. Minimum reset lengths cover the other domain's sampling.
     - test=reset_core, test=reset_cfg, test=reset_both: each reset alone and both together in mid-traffic, after each command parity and at each cycle of a command's crossing, with an access in the first cycle after the reset ends.
   * - R6
     - Both completion links deliver errors every cycle. Events held until clk_cfg acknowledges them pass at most one per 2 to 4 core cycles, so 20 errors read as 3 to 5.
     - moderate
     - Event counters are kept in clk_core and add every event of a cycle. clk_cfg reads them from a copy frozen at the read.
     - test=errors: error and event counts at two or more events a cycle against the bench's own count.
   * - R7
     - Release queue with two free entries and its head blocked. ``cpl_ready`` was set a cycle earlier, so both links deliver at two edges, each reaching zero. Four releases arrive for two entries and two successors are dropped.
     - moderate
     - ``cpl_ready`` is set only while the release queue has room for every release in the pipeline and for two more edges of completions.
     - Dependency protocol model. test=dependency: both links at full rate, every completion releasing, with the release queue held full by a busy pool.
   * - R8
     - The kit's fakeram_256x64 model ORs each write into the old word and returns unknown data after a cycle without a read, so the first pop from the ring returns a wrong or unknown descriptor. The fakeregfile_128x64 model has the wrong ports.
     - moderate
     - The project writes its own model of each macro from the LEF and Liberty pins, with a plain write. The RTL takes read data only in the cycle after a read.
     - signoff macros check (pins and directions), and ring pops in every bench run on RTL and netlists.
   * - N1
     - No fault. The crossbar carries eight transfers a cycle, but a thief holds no entries when it requests, so at most four steals run at once among eight pools.
     - note
     - The crossbar is kept non-blocking for eight transfers.
     - Unit test of wss_xbar (tests/xbar) with eight transfers in one cycle.
   * - C1
     - Pool 0 is a thief whose burst is still arriving while submissions fill it. Pool 6 goes idle and steals from pool 0. Each cycle a refill wins pool 0's single SRAM port over pushes, yet arrivals cannot be refused, so a stolen job is lost.
     - serious
     - A pool that is running a burst as thief is never chosen as a victim. An arrival wins the SRAM port over refills and ring pops.
     - test=steal: a thief filled by submissions during its burst, with another pool going idle. No entry is lost.
   * - C2
     - All 256 counter words are armed with successors for pool 0, which is empty. Its count plus reservation is 256, so the next job for pool 0 waits, and its completion is what would release the successors. The submission link hangs.
     - serious
     - A job is also taken when its pool's deque is empty, no push to it is in flight and its dispatch queue has a free entry, since it then uses no deque entry.
     - test=dependency: 256 words armed for one empty pool, then a job for it, which must be taken and dispatched.
   * - C3
     - A set-up needs a word index, a count, a 56-bit successor and a kind, at least 73 bits, but a lane carries 64. No encoding delivers an arbitrary word.
     - serious
     - A set-up fills a whole beat. Lane 0 holds the kind, word and count, and lane 1 holds the successor as a job descriptor.
     - test=dependency and the random runs use two-lane set-ups. Format errors of set-ups in test=errors.
   * - C4
     - Word 5 is armed for pool 2. A second set-up of word 5 overwrites it, and the first successor's reservation is never returned. A set-up with count 0 leaks in the same way. After 256 such events the pool takes nothing.
     - moderate
     - A set-up reads its word first. If the word is armed it is refused, counted in ERR_SETUP, and its reservation is returned. A count of 0 is a format error.
     - test=dependency: set-up on an armed word, with POOL_STATUS showing the reservation returned. test=errors: set-up with count 0.
   * - C5
     - Pool 0 is empty with 250 successors armed. It steals a burst of 12 and holds 8 of them in its deque while its engine is busy, so count plus reservation is 258 and a later release finds the pool full.
     - serious
     - A thief's burst is limited to min(STEAL_BURST, 254 - reservation) and held as an allowance, which counts against room until the entries arrive.
     - test=steal: a thief with most of its room reserved, checking count plus reservation stays within 256 through the burst.
