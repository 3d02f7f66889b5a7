Release-8
=========

``make signoff NUM_CORES=12`` from a fresh clone into an empty build folder,
on the RTL after its first change since the freeze. The clone was taken of a
side branch that holds the RTL alone (commit 8ec3f1d), so that the layout
could start while the tests and documents were finished. Its rtl/, macros/,
constraints/ and flow/ are identical to main at the commit that lands the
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
its queue. A first version looked only at the link queue's head. With it the
case ``dep_setup_stream`` measured 7 cycles from the completion's transfer
to the successor on its port, against the bound of 6, because a set-up taken
in the cycle of the transfer still started first. The layout of that version
(attempt 1) was stopped during its clock tree. The final version selects the
bank with a multiplexer, so that ``setup_ready`` is known in four-state
simulation before the first beat, which the dependency unit's four-state
unit test (``xcheck_tb``) showed. The layout of the version before that
(attempt 2) was stopped during its clock tree too.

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

Layout
------

The run was still in progress when this record was written.
