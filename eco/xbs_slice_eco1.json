{
  "top": "xbs_slice",
  "files": [
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_128x64.sv",
    "build/eco1/src/rtl/pass_through.sv",
    "build/eco1/src/rtl/ingress_port.sv",
    "build/eco1/src/rtl/deskew_bank.sv",
    "build/eco1/src/rtl/schedule_queue.sv",
    "build/eco1/src/rtl/vote.sv",
    "build/eco1/src/rtl/crossbar.sv",
    "build/eco1/src/rtl/elastic_buffer.sv",
    "build/eco1/src/rtl/control_registers.sv",
    "build/eco1/src/rtl/axi_lite_slave.sv",
    "build/eco1/src/rtl/xbs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "axi_clk", "period_ns": 1.777778, "target_ns": 1.777778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xbs_slice_tb",
    "files": ["build/eco1/src/model/xbs_slice_model.sv", "build/eco1/src/tb/xbs_tb_pkg.sv", "build/eco1/src/tb/xbs_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lead_range",
      "+test=skew",
      "+test=schedule_faults",
      "+test=stalls",
      "+test=lane_faults",
      "+test=vote",
      "+test=registers",
      "+test=resets",
      "+test=multicast",
      "+test=idle_port",
      "+test=schedule_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/xbs_slice_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/xbs_slice_func.sdc", "constraints/xbs_slice_common.sdc"]
  },
  "goal": {"figure": "bench_throughput_gbps", "claimed": 576.0},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
