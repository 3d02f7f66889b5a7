#!/bin/sh
# unit tests of the dependency and submission units
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build/dep}
rtl=${RTL:-rtl}
mkdir -p $build

common="$rtl/wss_pkg.sv $rtl/wss_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv macros/fakeregfile_128x64.v $rtl/wss_rf_128x64.sv"
dep="$rtl/wss_dep_link.sv $rtl/wss_dep_bank.sv $rtl/wss_dep_release.sv $rtl/wss_dep.sv"
flags="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style"

for test in ${TESTS:-rf xcheck dep submit}; do
  case $test in
    rf)
      iverilog -g2012 -o $build/rf.vvp tests/dep/rf_tb.sv $rtl/wss_rf_128x64.sv macros/fakeregfile_128x64.v
      vvp -n $build/rf.vvp | tee $build/rf.log ;;
    xcheck)
      iverilog -g2012 -o $build/xcheck.vvp $common $dep $rtl/wss_submit.sv tests/dep/xcheck_tb.sv \
        2> $build/xcheck_build.log || { cat $build/xcheck_build.log; exit 1; }
      vvp -n $build/xcheck.vvp | tee $build/xcheck.log ;;
    dep|submit)
      case $test in
        dep) sources="$common $dep" ;;
        submit) sources="$common $rtl/wss_submit.sv" ;;
      esac
      verilator $flags --top-module ${test}_tb -Mdir $build/obj_$test $sources tests/dep/${test}_tb.sv \
        > $build/build_$test.log 2>&1 || { tail -20 $build/build_$test.log; exit 1; }
      $build/obj_$test/V${test}_tb +verilator+seed+${SEED:-1} | tee $build/$test.log ;;
  esac
  grep -q "^PASS" $build/$test.log
done
