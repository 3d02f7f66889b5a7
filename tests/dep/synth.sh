#!/bin/sh
# trial synthesis of one unit with the macros and the clock-gate cell as blackboxes;
# the bank macros are removed before the depth count, so that their read data
# starts a path instead of closing a loop
set -e
cd "$(dirname "$0")/../.."
build=build/dep
top=${1:-wss_dep}
mkdir -p $build

cat > $build/blackboxes.v <<'STUB'
(* blackbox *)
module fakeregfile_128x64 (
  input         wclk,
  input         rclk,
  input         wen_in,
  input         ren_in,
  input  [6:0]  waddr_in,
  input  [6:0]  raddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule
STUB

case $top in
  wss_dep) sources="rtl/wss_rf_128x64.sv rtl/wss_dep_link.sv rtl/wss_dep_bank.sv rtl/wss_dep_release.sv rtl/wss_dep.sv" ;;
  wss_submit) sources="rtl/wss_submit.sv" ;;
esac

yosys -m slang -l $build/synth_$top.log -p "
  read_verilog -lib $build/blackboxes.v
  read_slang --ignore-assertions --top $top rtl/wss_pkg.sv rtl/wss_clock_gate.sv $sources
  synth -flatten -top $top
  stat
  write_verilog -noattr $build/${top}_synth.v
  delete t:fakeregfile_128x64
  ltp -noff
" > /dev/null
sed -n '/Printing statistics/,$p' $build/synth_$top.log | grep -v "^$" | head -60
grep "Longest topological path" $build/synth_$top.log
