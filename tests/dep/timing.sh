#!/bin/sh
# mapped trial synthesis of one unit on the ASAP7 RVT SS cells, with an
# OpenSTA estimate (no wires, macros from their typical Liberty)
set -e
cd "$(dirname "$0")/../.."
build=build/dep
top=${1:-wss_dep}
lib=$build/lib
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $lib

for group in AO OA INVBUF SIMPLE; do
  zcat $nldm/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > $lib/$group.lib
done
cp $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib/SEQ.lib
cp $nldm/fakeregfile_128x64.lib $lib/fakeregfile_128x64.lib

case $top in
  wss_dep) sources="rtl/wss_rf_128x64.sv rtl/wss_dep_link.sv rtl/wss_dep_bank.sv rtl/wss_dep_release.sv rtl/wss_dep.sv" ;;
  wss_submit) sources="rtl/wss_submit.sv" ;;
esac

cells="-liberty $lib/SIMPLE.lib -liberty $lib/AO.lib -liberty $lib/OA.lib -liberty $lib/INVBUF.lib"

yosys -m slang -l $build/map_$top.log -p "
  read_liberty -lib $lib/SEQ.lib
  read_liberty -lib $lib/fakeregfile_128x64.lib
  read_slang --ignore-assertions --top $top rtl/wss_pkg.sv rtl/wss_clock_gate.sv $sources
  synth -flatten -top $top
  dfflibmap -liberty $lib/SEQ.lib
  abc -D 1176 $cells
  opt_clean
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
  stat $cells -liberty $lib/SEQ.lib
  write_verilog -noattr -noexpr $build/${top}_mapped.v
" > /dev/null
sed -n '/Printing statistics/,/Chip area/p' $build/map_$top.log | grep -E "cells$|Chip area|DFF|ICG|fakereg"

# times in ps, as in the cell libraries; completion pins 765 ps, other inputs
# from unit flops. Buffering and sizing without placement, wires from setRC.
platform=$FLOW_HOME/platforms/asap7
cat > $build/timing_$top.tcl <<STA
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach file [glob $lib/*.lib] {
  read_liberty \$file
}
read_verilog $build/${top}_mapped.v
link_design $top
source $platform/setRC.tcl

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_timing_derate -late 1.10 -cell_delay [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set_input_delay 250 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 765 -clock clk [get_ports -quiet {cpl0_valid cpl1_valid cpl0_data* cpl1_data*}]
set_input_delay 530 -clock clk [get_ports -quiet {sub_valid sub_data*}]
set_output_delay 250 -clock clk [all_outputs]

set_max_fanout 16 [current_design]
repair_design
repair_timing -setup
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout net}
if {[llength [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]] > 0} {
  report_checks -path_delay max -through [get_pins -hierarchical */rdata_out*] -fields {fanout net}
}
STA
openroad -threads 2 -no_splash -exit $build/timing_$top.tcl > $build/timing_$top.log 2>&1
grep -E "^wns|^tns" $build/timing_$top.log
