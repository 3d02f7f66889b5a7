source /opt/signoff/sdc.tcl

set shift_period 10000
set port_delay 2500

# clocks, both shifted at 100 MHz from the tester
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# board side of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Shift mode: scan_en selects the scan inputs and opens every clock gate, and test_mode takes the reset pins past
# their synchronizers, so the tester drives the resets like any other input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# clk_core ports, chains 0 to 14 among them
set core_inputs [get_ports {rst_core_n sub_valid sub_data[*] cpl0_valid cpl0_data[*] cpl1_valid cpl1_data[*] disp_ready[*] scan_en test_mode}]
set core_outputs [get_ports {sub_ready cpl0_ready cpl1_ready disp_valid[*] disp_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
  set core_inputs [concat $core_inputs [get_ports scan_in[$chain]]]
  set core_outputs [concat $core_outputs [get_ports scan_out[$chain]]]
}
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# clk_cfg ports, chain 15 among them
set cfg_inputs [get_ports {rst_cfg_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[15]}]
set cfg_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[15]}]
set_input_delay {*}$cfg -max $port_delay $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max $port_delay $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
