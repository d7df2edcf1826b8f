{
  "top": "xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/crc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_1p_256x128.sv",
    "rtl/vc_buffer.sv",
    "rtl/retry_buffer.sv",
    "rtl/rx_port.sv",
    "rtl/tx_port.sv",
    "rtl/allocator.sv",
    "rtl/crossbar.sv",
    "rtl/axi_regs.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.2195, "target_ns": 1.2195},
    {"port": "axi_clk", "period_ns": 2.439, "target_ns": 2.439}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xbar_tb",
    "files": ["tb/xbar_ref.sv", "tb/link_partner.sv", "tb/axi_master.sv", "tb/xbar_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=routing",
      "+test=errors",
      "+test=retry_limit",
      "+test=backpressure",
      "+test=partner_restart",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=protocol_errors",
      "+test=start_races"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xbar_ref.sv",
  "macros": ["fakeregfile_64x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/xbar_func.sdc"]},
  "goal": {"figure": "bench_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
