{
  "top": "sedge_iqm",
  "files": [
    "rtl/iqm_sync.sv",
    "rtl/iqm_reset_sync.sv",
    "rtl/iqm_sram_2048x39.sv",
    "rtl/iqm_sram_256x32.sv",
    "rtl/iqm_rf_32x46.sv",
    "rtl/iqm_passthru.sv",
    "rtl/iqm_lane_rx.sv",
    "rtl/iqm_lane_read.sv",
    "rtl/iqm_link_rx.sv",
    "rtl/iqm_credit.sv",
    "rtl/iqm_state_pipe.sv",
    "rtl/iqm_ready_fifo.sv",
    "rtl/iqm_descriptor_store.sv",
    "rtl/iqm_enqueue.sv",
    "rtl/iqm_dequeue.sv",
    "rtl/iqm_request_gen.sv",
    "rtl/iqm_config.sv",
    "rtl/sedge_iqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.241,
      "target_ns": 1.241
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sedge_iqm_tb",
    "files": [
      "tb/models/fakeram7_2048x39.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeregfile_32x46.v",
      "tb/iqm_tb_pkg.sv",
      "tb/sedge_iqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=one_class",
      "+test=latency",
      "+test=lanes",
      "+test=reset_alone",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=hazards",
      "+test=limits_fill",
      "+test=limits_link",
      "+test=lane_limits",
      "+test=cache_fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
