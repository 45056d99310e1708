{
  "top": "norwood_pme",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/pme_clock_mux.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_sync.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_sram_256x64.sv",
    "rtl/pme_sram_32x46.sv",
    "rtl/pme_regfile_64x64.sv",
    "rtl/pme_sram_64x256.sv",
    "rtl/pme_req_fifo.sv",
    "rtl/pme_axi_slave.sv",
    "rtl/pme_cmd_queue.sv",
    "rtl/pme_cpl_queue.sv",
    "rtl/pme_counters.sv",
    "rtl/pme_regs.sv",
    "rtl/pme_tier_port.sv",
    "rtl/pme_port_arbiter.sv",
    "rtl/pme_secded_enc.sv",
    "rtl/pme_secded_dec.sv",
    "rtl/pme_remap_cache.sv",
    "rtl/pme_miss_queue.sv",
    "rtl/pme_hold_queue.sv",
    "rtl/pme_inflight.sv",
    "rtl/pme_copier.sv",
    "rtl/pme_lookup.sv",
    "rtl/pme_engine.sv",
    "rtl/norwood_pme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "mclk",     "period_ns": 0.83333, "target_ns": 0.83333},
    {"port": "cclk",     "period_ns": 1.66666, "target_ns": 1.66666},
    {"port": "hclk",     "period_ns": 1.0,     "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": null,    "target_ns": 10.0}
  ],
  "reset": {"port": "mclk_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cclk_rst_n", "active": "low", "sync": false},
    {"port": "hclk_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "norwood_pme_tb",
    "files": [
      "model/pme_ref_pkg.sv",
      "tb/pme_axi_master.sv",
      "tb/pme_host_driver.sv",
      "tb/pme_tier_memory.sv",
      "tb/pme_port_checker.sv",
      "tb/norwood_pme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=directed",
      "+test=queues",
      "+test=slots",
      "+test=stale",
      "+test=reset_mclk",
      "+test=reset_hclk",
      "+test=reset_cclk",
      "+test=reset_all",
      "+test=reset_commit",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pme_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_32x46", "fakeregfile_64x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "tools/flow.mk", "sdc": ["constraints/func.sdc", "constraints/func_scan.sdc"]},
  "goal": {"figure": "bench_lookup_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
