{
  "top": "cresset",
  "files": [
    "rtl/common/cresset_sync.sv",
    "rtl/common/cresset_reset_sync.sv",
    "rtl/common/cresset_clock_gate.sv",
    "rtl/plane/cresset_crc32.sv",
    "rtl/plane/cresset_delineate.sv",
    "rtl/plane/cresset_deskew.sv",
    "rtl/plane/cresset_elastic_buffer.sv",
    "rtl/plane/cresset_flush_control.sv",
    "rtl/plane/cresset_gray_pointer.sv",
    "rtl/plane/cresset_hash.sv",
    "rtl/plane/cresset_header.sv",
    "rtl/plane/cresset_lane_rx.sv",
    "rtl/plane/cresset_plane.sv",
    "rtl/top/cresset_sram_256x64.sv",
    "rtl/top/cresset_sram_256x128.sv",
    "rtl/top/cresset_feedthrough.sv",
    "rtl/top/cresset_regs.sv",
    "rtl/top/cresset_status.sv",
    "rtl/top/cresset_free_list.sv",
    "rtl/top/cresset_intake.sv",
    "rtl/top/cresset_cell_buffer.sv",
    "rtl/top/cresset_egress.sv",
    "rtl/top/cresset_ctx_queue.sv",
    "rtl/top/cresset_ctx_window.sv",
    "rtl/top/cresset_ctx_release.sv",
    "rtl/top/cresset_ctx_engine.sv",
    "rtl/top/cresset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.914286,
      "target_ns": 0.914286
    },
    {
      "port": "clk_lane0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_lane1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_lane2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_lane3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_lane4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_lane5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_lane6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_lane7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cresset_tb",
    "files": [
      "tb/cresset_cell_pkg.sv",
      "tb/cresset_ref_pkg.sv",
      "tb/cresset_stim_pkg.sv",
      "tb/cresset_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {
      "CRESSET_EB_DEPTH": 12
    },
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ppm +seed=2",
      "+test=skew +seed=3",
      "+test=order +seed=4",
      "+test=load +seed=5",
      "+test=throttle +seed=6",
      "+test=errors +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_lane +seed=9",
      "+test=reset_cfg +seed=10",
      "+test=reset_all +seed=11",
      "+test=long_stall +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cresset_ref_pkg.sv",
  "macros": [
    "cresset_plane",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cresset.mk",
    "sdc": [
      "constraints/cresset_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
