{
  "top": "xbs_slice",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/pass_through.sv",
    "rtl/ingress_port.sv",
    "rtl/deskew_bank.sv",
    "rtl/schedule_queue.sv",
    "rtl/vote.sv",
    "rtl/crossbar.sv",
    "rtl/elastic_buffer.sv",
    "rtl/control_registers.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/xbs_slice.sv"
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
    "files": ["model/xbs_slice_model.sv", "tb/xbs_tb_pkg.sv", "tb/xbs_slice_tb.sv"],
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
  "model": "model/xbs_slice_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/xbs_slice_grade.sdc", "constraints/xbs_slice_func.sdc", "constraints/xbs_slice_common.sdc"]
  },
  "goal": {"figure": "bench_throughput_gbps", "claimed": 576.0},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
