read_verilog -lib /work/main/macros/fakeram_256x64.v
read_verilog -lib -sv /work/main/tb/cells/ICGx1_ASAP7_75t_R.sv
read_slang /work/main/rtl/wss_pkg.sv /work/main/rtl/wss_clock_gate.sv /work/main/rtl/wss_sram_256x64.sv /work/main/rtl/wss_pool_cache.sv /work/main/rtl/wss_pool_queue.sv /work/main/rtl/wss_pool.sv
hierarchy -top wss_pool
chformal -remove
synth -flatten
stat
ltp -noff
