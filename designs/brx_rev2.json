{
  "top": "brx",
  "files": [
    "build/rev2_rtl/rtl/common/brx_clock_gate.v",
    "build/rev2_rtl/rtl/common/brx_clock_mux.v",
    "build/rev2_rtl/rtl/common/brx_reset_sync.v",
    "build/rev2_rtl/rtl/common/brx_sram_512x64.v",
    "build/rev2_rtl/rtl/common/brx_sync.v",
    "build/rev2_rtl/rtl/carrier/brx_async_fifo.v",
    "build/rev2_rtl/rtl/carrier/brx_carrier.v",
    "build/rev2_rtl/rtl/carrier/brx_carrier_counter.v",
    "build/rev2_rtl/rtl/carrier/brx_carrier_regs.v",
    "build/rev2_rtl/rtl/carrier/brx_delay_line.v",
    "build/rev2_rtl/rtl/carrier/brx_delay_path.v",
    "build/rev2_rtl/rtl/carrier/brx_gearbox.v",
    "build/rev2_rtl/rtl/carrier/brx_head_buffer.v",
    "build/rev2_rtl/rtl/carrier/brx_header_check.v",
    "build/rev2_rtl/rtl/carrier/brx_release.v",
    "build/rev2_rtl/rtl/carrier/brx_rx_capture.v",
    "build/rev2_rtl/rtl/carrier/brx_tracker.v",
    "build/rev2_rtl/rtl/top/brx.v",
    "build/rev2_rtl/rtl/top/brx_carry_select_adder.v",
    "build/rev2_rtl/rtl/top/brx_cfg_counter.v",
    "build/rev2_rtl/rtl/top/brx_cfg_port.v",
    "build/rev2_rtl/rtl/top/brx_core_regs.v",
    "build/rev2_rtl/rtl/top/brx_core_reset.v",
    "build/rev2_rtl/rtl/top/brx_egress.v",
    "build/rev2_rtl/rtl/top/brx_frame_store.v",
    "build/rev2_rtl/rtl/top/brx_merge.v",
    "build/rev2_rtl/rtl/top/brx_staging.v",
    "build/rev2_rtl/rtl/top/brx_time_base.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "rx_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_ref_model.sv",
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=overflow",
      "+test=order",
      "+test=target_rate",
      "+test=target_live",
      "+test=gap",
      "+test=registers",
      "+test=reset_domains",
      "+test=reset_minimum +seed=1",
      "+test=reset_minimum +seed=2",
      "+test=reset_sweep"
    ],
    "defines": [
      "BRX_LAYOUT_REV2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/brx_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "brx_carrier"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/brx.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
