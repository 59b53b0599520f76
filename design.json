{
  "top": "jst",
  "files": [
    "rtl/jst_pkg.sv",
    "rtl/jst_sync.sv",
    "rtl/jst_reset_sync.sv",
    "rtl/jst_clock_gate.sv",
    "rtl/jst_ram_lane.sv",
    "rtl/jst_ram_table.sv",
    "rtl/jst_ram_bank.sv",
    "rtl/jst_lane_rx.sv",
    "rtl/jst_ingress.sv",
    "rtl/jst_lin.sv",
    "rtl/jst_ddj.sv",
    "rtl/jst_sine_table.sv",
    "rtl/jst_pj.sv",
    "rtl/jst_limit.sv",
    "rtl/jst_ring_stop.sv",
    "rtl/jst_cfg_regs.sv",
    "rtl/jst.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 3.9992,
      "target_ns": 3.9992
    },
    {
      "port": "lane_clk1",
      "period_ns": 3.9992,
      "target_ns": 3.9992
    },
    {
      "port": "lane_clk2",
      "period_ns": 3.9992,
      "target_ns": 3.9992
    },
    {
      "port": "lane_clk3",
      "period_ns": 3.9992,
      "target_ns": 3.9992
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jst_tb",
    "files": [
      "tb/jst_ref_pkg.sv",
      "tb/jst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew_fast +seed=2",
      "+test=skew_slow +seed=3",
      "+test=resets_alone +seed=4",
      "+test=resets_together +seed=5",
      "+test=calibration +seed=6",
      "+test=banks +seed=7",
      "+test=ring +seed=8",
      "+test=markers +seed=9",
      "+test=long_runs +seed=10",
      "+test=saturation +seed=11",
      "+test=settling +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/jst_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Methods of precise determining the transfer function of picosecond time-to-digital converters"
    ]
  }
}
