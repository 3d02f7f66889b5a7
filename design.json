{
  "top": "abacus_wss",
  "files": [
    "rtl/wss_pkg.sv",
    "rtl/wss_clock_gate.sv",
    "rtl/wss_csr.sv",
    "rtl/wss_csr_axi.sv",
    "rtl/wss_csr_core.sv",
    "rtl/wss_csr_counter.sv",
    "rtl/wss_dep.sv",
    "rtl/wss_dep_bank.sv",
    "rtl/wss_dep_link.sv",
    "rtl/wss_dep_release.sv",
    "rtl/wss_pool.sv",
    "rtl/wss_pool_cache.sv",
    "rtl/wss_pool_queue.sv",
    "rtl/wss_reset_sync.sv",
    "rtl/wss_rf_128x64.sv",
    "rtl/wss_sram_256x64.sv",
    "rtl/wss_steal.sv",
    "rtl/wss_steal_arbiter.sv",
    "rtl/wss_steal_thief.sv",
    "rtl/wss_submit.sv",
    "rtl/wss_xbar.sv",
    "rtl/abacus_wss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abacus_wss_tb",
    "files": [
      "model/wss_ref_pkg.sv",
      "tb/wss_tb_if.sv",
      "tb/wss_bench_pkg.sv",
      "tb/wss_case_pkg.sv",
      "tb/abacus_wss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=deque",
      "+test=steal",
      "+test=dependency",
      "+test=errors",
      "+test=registers",
      "+test=reset_core +seed=7 +start_offset=-301 +verilator+rand+reset+2 +verilator+seed+7 +sram_random",
      "+test=reset_cfg +seed=8 +start_offset=-3 +verilator+rand+reset+2 +verilator+seed+8 +sram_random",
      "+test=reset_both +seed=9 +start_offset=0 +reset_phase=second +verilator+rand+reset+2 +verilator+seed+9 +sram_random",
      "+test=random +seed=1",
      "+test=random +seed=2 +start_offset=0 +reset_phase=first +verilator+rand+reset+2 +verilator+seed+2 +sram_random",
      "+test=cases +start_offset=301 +seed=21 +verilator+rand+reset+2 +verilator+seed+21 +sram_random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wss_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pool_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
