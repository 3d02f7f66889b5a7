#!/bin/sh
# unit test of the control registers: AXI accesses, checks, counters, command and resets
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rest/csr
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal \
  --top-module tb_csr --Mdir "$out" -o tb_csr \
  rtl/wss_pkg.sv \
  tb/cells/ICGx1_ASAP7_75t_R.sv \
  rtl/wss_clock_gate.sv \
  rtl/wss_reset_sync.sv \
  rtl/wss_csr_counter.sv \
  rtl/wss_csr_core.sv \
  rtl/wss_csr_axi.sv \
  rtl/wss_csr.sv \
  tests/csr/tb_csr.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/tb_csr" | tee "$out/run.log"
grep -q '^CSR PASS' "$out/run.log"
! grep -q 'CSR FAIL' "$out/run.log"
