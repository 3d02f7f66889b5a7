Abacus-WSS integration notes
============================

``abacus_wss`` is one flat hardened block.
These notes cover what the chip level must provide around it.
Ports, formats and registers are specified in doc/interface.rst.

Clocks
------

clk_core runs at 850 MHz and clk_cfg at 425 MHz.
clk_cfg must come from the same clock unit as clk_core, with every clk_cfg
rising edge aligned to a clk_core rising edge.
The block times paths between the two clocks as synchronous, over one clk_core
period, and has no synchronizer between them.
A clk_cfg that is not edge-aligned breaks the block.

Both clocks must run during a reset.

From commit 7cd7eed each clock pin drives a single buffer placed at the pin:
``clk_core`` a ``BUFx16f_ASAP7_75t_L`` (``clk_core_input_0``), which drives
the wire to the root of the tree near the middle of the core, and ``clk_cfg``
the first of the ``BUFx4_ASAP7_75t_L`` buffers (``clk_cfg_delay_*``) that
bring its arrival to clk_core's. The constraints take a ``BUFx2_ASAP7_75t_R`` as the chip's driver
of every input, clocks included.

The block's clock trees give these mean arrivals at the registers, measured by
sign-off on the routed database of run release-10 (estimates where a macro's
typical-only view enters).
The chip's clock unit must align the two clocks at the block's pins, since the
trees are balanced to each other inside the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - clk_core
     - 341.3 ps
     - 259.1 ps
     - 213.8 ps
   * - clk_cfg
     - 378.4 ps
     - 280.2 ps
     - 222.5 ps

At SS the clk_cfg registers are clocked 37 ps after the clk_core mean, and the
paths between the two clocks meet setup and hold with that offset.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low.
Each must be held low for at least 8 clk_core cycles (4 clk_cfg cycles).
They may be asserted alone or together, in any order.
After ``rst_core_n`` rises, ``sub_ready``, ``cpl0_ready`` and ``cpl1_ready``
stay low for the 128-cycle clear of the counter words, and the AXI slave holds
writes off until the clear has finished.
Software can poll STATUS.CORE_READY.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input and output delay outside the block
     - Clock
   * - Submission
     - north, west half
     - 0.530 ns
     - clk_core
   * - Completion
     - north, east half
     - 0.765 ns
     - clk_core
   * - Dispatch
     - south, cluster 0 at the west end
     - 0.590 ns
     - clk_core
   * - AXI4-Lite
     - west
     - 0.940 ns
     - clk_cfg
   * - Clocks, resets, test
     - west
     -
     -

Delays count from the mean clock arrival at the block's port registers.

Port registers
--------------

The plan registers every port signal.
The RTL meets that on the completion, submission data and
dispatch links, but not on every port, as the table shows.
The budgets above are timed and met on the ports as they are, so the chip
must take the port delays as the only figure it can rely on, and must not
assume a flop directly at every pin.

.. list-table:: Port registers of abacus_wss
   :header-rows: 1
   :widths: 18 7 13 30 32

   * - Ports
     - Direction
     - Clock
     - Register in the RTL
     - Logic between port and register
   * - ``clk_core``
     - in
     - clock
     - none
     - Clock pin of every clk_core register, of the eight ``u_sram`` and two ``u_bank`` macros and of every ``wss_clock_gate`` (ICGx1_ASAP7_75t_R), which clocks the gated groups
   * - ``clk_cfg``
     - in
     - clock
     - none
     - Clock pin of ``u_cfg_reset``, ``u_csr.u_axi`` and ``rst_core_at_cfg``, with no clock gate
   * - ``rst_core_n``
     - in
     - clk_core
     - ``u_core_reset.first_stage``, then ``u_core_reset.second_stage``
     - None into the first stage. With ``test_mode`` at 1 the output mux of ``u_core_reset`` takes the inverted pin straight to ``rst_core``, so the pin reaches the synchronous reset of every clk_core register, ``rst_core_at_cfg``, ``sub_ready``, ``cpl0_ready`` and ``cpl1_ready`` without a flop
   * - ``rst_cfg_n``
     - in
     - clk_cfg
     - ``u_cfg_reset.first_stage``, then ``u_cfg_reset.second_stage``
     - None into the first stage. With ``test_mode`` at 1 the output mux of ``u_cfg_reset`` takes the inverted pin straight to ``rst_cfg``, so the pin reaches every ``u_csr.u_axi`` reset, ``rst_cfg_at_core``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` without a flop
   * - ``sub_valid``
     - in
     - clk_core
     - ``u_submit.ready_q``, ``u_submit.buffer_count``, and the enables of ``u_submit.u_head_gate`` and ``u_submit.u_second_gate``
     - AND with ``sub_ready`` and the buffer-count adder. Not registered directly
   * - ``sub_data[127:0]``
     - in
     - clk_core, gated by ``u_submit.u_second_gate`` and ``u_submit.u_head_gate``
     - ``u_submit.second`` and ``u_submit.head``
     - None into ``second``. A 2:1 mux with ``second`` (selected by a full buffer) into ``head``
   * - ``sub_ready``
     - out
     - clk_core
     - ``u_submit.ready_q``
     - AND with ``~rst_core`` (``u_core_reset.second_stage``) and ``u_dep.clear_done`` (RTL ``clear_done_q``). Not registered directly, and combinational from ``rst_core_n`` and ``test_mode`` when ``test_mode`` is 1
   * - ``cpl0_valid``, ``cpl1_valid``
     - in
     - clk_core
     - ``u_dep.u_link0.capture_valid``, ``u_dep.u_link1.capture_valid``
     - none
   * - ``cpl0_data[47:0]``, ``cpl1_data[47:0]``
     - in
     - clk_core
     - ``u_dep.u_link0.capture_data``, ``u_dep.u_link1.capture_data``
     - none
   * - ``cpl0_ready``, ``cpl1_ready``
     - out
     - clk_core
     - ``u_dep.u_link0.ready_q``, ``u_dep.u_link1.ready_q``
     - AND with ``~rst_core`` (``u_core_reset.second_stage``) and ``u_dep.clear_done``. Not registered directly, and combinational from ``rst_core_n`` and ``test_mode`` when ``test_mode`` is 1
   * - ``disp_valid[c]`` (c = 0 to 7)
     - out
     - clk_core
     - ``g_pool[c].u_pool.u_queue.disp_valid``
     - none
   * - ``disp_data[64c+63:64c]``
     - out
     - clk_core, gated by ``g_pool[c].u_pool.u_queue.g_slot[0].u_gate``
     - ``g_pool[c].u_pool.u_queue.disp_data`` (RTL ``g_slot[0].g_output.value``)
     - none
   * - ``disp_ready[c]``
     - in
     - clk_core
     - ``g_pool[c].u_pool.u_queue.disp_valid``, ``fill`` and slot registers, ``g_pool[c].u_pool.empty``, ``queue_credit`` and ``pool_bypass``, ``u_csr.u_core.dispatched[c]``
     - AND with ``disp_valid`` (the transfer), then the fill adder, the slot shift muxes and the slot clock-gate enables. Not registered directly
   * - ``axi_awvalid``, ``axi_wvalid``
     - in
     - clk_cfg
     - ``u_csr.u_axi.awready_held``, ``arready_held``, ``axi_bvalid``, ``axi_bresp``, ``steal_enable``, ``steal_threshold``, ``steal_burst``, ``command_toggle``, ``err_config``
     - AND of both valids with ``core_up`` and the idle term into ``awready_held`` and ``arready_held``. The write transfer (``awready_held`` AND both valids) enables the response and configuration registers. Not registered directly
   * - ``axi_awaddr[11:0]``
     - in
     - clk_cfg
     - never captured. Decoded into ``u_csr.u_axi.axi_bresp``, ``steal_enable``, ``steal_threshold``, ``steal_burst``, ``command_toggle`` and ``err_config``
     - Word decode, alignment, known-address, writable-register, reserved-bit and value-range checks in the transfer cycle. Not registered
   * - ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in
     - clk_cfg
     - never captured. Merged into ``u_csr.u_axi.steal_enable``, ``steal_threshold``, ``steal_burst`` and ``command_toggle``, and checked into ``axi_bresp`` and ``err_config``
     - Strobe merge with the current value, reserved-bit and value-range checks. Not registered
   * - ``axi_awready``, ``axi_wready``
     - out
     - clk_cfg
     - ``u_csr.u_axi.awready_held`` (one flop for both)
     - AND with ``~rst_cfg`` (``u_cfg_reset.second_stage``). Not registered directly, and combinational from ``rst_cfg_n`` and ``test_mode`` when ``test_mode`` is 1
   * - ``axi_bvalid``, ``axi_bresp[1]``
     - out
     - clk_cfg
     - ``u_csr.u_axi.axi_bvalid``, ``u_csr.u_axi.axi_bresp[1]``
     - none
   * - ``axi_bready``
     - in
     - clk_cfg
     - ``u_csr.u_axi.axi_bvalid``, ``u_csr.u_axi.axi_bresp``
     - Clear term of the hold mux, behind the write transfer. Not registered directly
   * - ``axi_arvalid``
     - in
     - clk_cfg
     - ``u_csr.u_axi.arready_held``, ``read_wait``, ``read_address``, ``read_error``
     - AND with the idle term and ``~write_waiting`` into ``arready_held``, and with ``arready_held`` (the read transfer) as the enable of the others. Not registered directly
   * - ``axi_araddr[11:0]``
     - in
     - clk_cfg
     - ``u_csr.u_axi.read_address`` (bits 6:2), ``u_csr.u_axi.read_error`` (all bits)
     - Hold mux under the read transfer into ``read_address``, and alignment and known-address decode into ``read_error``. Not registered directly
   * - ``axi_arready``
     - out
     - clk_cfg
     - ``u_csr.u_axi.arready_held``
     - AND with ``~rst_cfg`` (``u_cfg_reset.second_stage``). Not registered directly, and combinational from ``rst_cfg_n`` and ``test_mode`` when ``test_mode`` is 1
   * - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1]``
     - out
     - clk_cfg
     - ``u_csr.u_axi.axi_rvalid``, ``u_csr.u_axi.axi_rdata``, ``u_csr.u_axi.axi_rresp[1]``
     - none
   * - ``axi_rready``
     - in
     - clk_cfg
     - ``u_csr.u_axi.axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - Clear term of the hold mux, behind ``read_wait``. Not registered directly
   * - ``axi_bresp[0]``, ``axi_rresp[0]``
     - out
     - none
     - none (the RTL flops only ever hold OKAY or SLVERR, so synthesis removes bit 0)
     - Constant 0 from a tie cell
   * - ``scan_en``
     - in
     - none (static)
     - none
     - Drives the SE pin of every ``wss_clock_gate`` directly, and after scan replacement the SE pin of every scan flop. Not registered
   * - ``test_mode``
     - in
     - none (static)
     - none
     - Select of the output mux in ``u_core_reset`` and ``u_cfg_reset``, which reaches every synchronous reset and the six ready outputs. Not registered
   * - ``scan_in[15:0]``
     - in
     - clk_core (chains 0 to 14), clk_cfg (chain 15)
     - Unconnected in the RTL. After stitching, the first flop of chain i, chosen by placement
     - Buffer ``scan_in_buffer_<i>`` into the SI pin, added by the flow
   * - ``scan_out[15:0]``
     - out
     - clk_core (chains 0 to 14), clk_cfg (chain 15)
     - Constant 0 in the RTL. After stitching, the last flop of chain i, chosen by placement and never a synchronizer first stage
     - Buffer ``scan_out_buffer_<i>`` from the QN pin, added by the flow

Names are those of the synthesized netlist, where each flop also has its bit index and a Yosys cell suffix (``u_dep.u_link0.capture_data[0]$_DFF_P_``), and the RTL variable is given in parentheses where it differs.
The six ready outputs are not registered directly, because each is a gate of several flops and has a combinational path from its reset pin and ``test_mode`` when ``test_mode`` is 1.
The inputs ``sub_valid``, ``disp_ready[7:0]`` and every AXI4-Lite input also break the rule that every port signal is registered, because they pass through handshake or decode logic before their first flop, and ``axi_awaddr``, ``axi_wdata`` and ``axi_wstrb`` are never captured at all.


Test
----

In functional use ``scan_en`` and ``test_mode`` are held at 0.
The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, chain 15
on clk_cfg and the rest on clk_core, shifted at 10 ns with both clocks.
With ``test_mode`` at 1 the reset pins drive the resets directly, bypassing the
synchronizers.

Power
-----

Supplies are VDD and VSS, with the block's top straps on M9.
The grid was designed for feed points from the chip's bumps on the M9 straps at
a pitch of 50 um for each rail, and the static drop budget of the block is 3%
of the supply for each rail, with each SRAM taken at 1.5 mW.
The feed points that sign-off uses are listed in signoff/abacus_wss.power.toml,
16 um pads on the M9 straps, VSS offset from VDD by half a pitch.
The 3% is the block's whole share, so a chip-level drop in the bumps and the
package must be budgeted on top of it.
Sign-off read a static drop of 1.37% on VDD and 1.52% on VSS on the routed
database of release-10, with the SRAMs at 1.5 mW each. It is an estimate,
because the macros' power comes from a typical view.

Outline and views
-----------------

The die is 206.029 x 147.166 um with the core at (2.808, 2.16) to
(203.202, 144.99), fixed since the RTL freeze.
Signal pins are on M5 (north and south edges) and M4 (west edge), and signal
routing stays on M2 to M7.
The block's supply straps are on M9, and the LEF obstructs M8 and M9 over the
whole block apart from those straps and the pins, so a chip route over the block
must stay off them.

``make views`` writes the hand-off views into build/views/ from the final
database, which is the ECO stage's output (the variant ``eco`` of the flow).
``make views-check`` then holds every view to the RTL's 37 ports (902 bits),
and ``make views-check-fails`` shows that it fails when a port is missing.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - GDS
     - abacus_wss.gds
     - the flow's final stream, SRAMs as the kit's abstracts
   * - LEF
     - abacus_wss.lef
     - abstract with obstructions on every used layer, each pin cut out of its layer's obstruction with one pitch around it
   * - Liberty
     - abacus_wss_func_slow.lib, abacus_wss_func_fast.lib, abacus_wss_shift_slow.lib, abacus_wss_shift_fast.lib
     - one session for each mode and corner, written from the mode's SDC without driving cells; VDD and VSS appear as plain input pins
   * - Netlist
     - abacus_wss.v, abacus_wss_physical_pg.v
     - the logic netlist without taps, fill and decaps, and the one with every instance and the supply connections
   * - SPEF
     - abacus_wss_slow.spef, abacus_wss_fast.spef
     - OpenRCX; the kit has one extraction corner, so both files hold the same values
   * - SDC
     - abacus_wss_func.sdc, abacus_wss_shift.sdc
     - written from constraints/func.sdc and constraints/shift.sdc on the final database

The SRAM timing views are typical only, so every figure of the Liberty views
that passes through a macro is an estimate.
