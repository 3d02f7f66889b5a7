#!/bin/sh
# unit test of the steal crossbar: eight transfers a cycle for a series of permutations
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rest/xbar
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal \
  --top-module tb_xbar --Mdir "$out" -o tb_xbar \
  rtl/wss_pkg.sv \
  tb/cells/ICGx1_ASAP7_75t_R.sv \
  rtl/wss_clock_gate.sv \
  rtl/wss_xbar.sv \
  tests/xbar/tb_xbar.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/tb_xbar" | tee "$out/run.log"
grep -q '^XBAR PASS' "$out/run.log"
! grep -q 'XBAR FAIL' "$out/run.log"
