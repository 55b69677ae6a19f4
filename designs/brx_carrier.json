{
  "top": "brx_carrier",
  "files": [
    "rtl/common/brx_clock_gate.v",
    "rtl/common/brx_clock_mux.v",
    "rtl/common/brx_reset_sync.v",
    "rtl/common/brx_sram_512x64.v",
    "rtl/common/brx_sync.v",
    "rtl/carrier/brx_async_fifo.v",
    "rtl/carrier/brx_carrier.v",
    "rtl/carrier/brx_carrier_counter.v",
    "rtl/carrier/brx_carrier_regs.v",
    "rtl/carrier/brx_delay_line.v",
    "rtl/carrier/brx_delay_path.v",
    "rtl/carrier/brx_gearbox.v",
    "rtl/carrier/brx_head_buffer.v",
    "rtl/carrier/brx_header_check.v",
    "rtl/carrier/brx_release.v",
    "rtl/carrier/brx_rx_capture.v",
    "rtl/carrier/brx_tracker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "rx_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "rtl/common/brx_clock_gate.v",
      "rtl/common/brx_clock_mux.v",
      "rtl/common/brx_reset_sync.v",
      "rtl/common/brx_sram_512x64.v",
      "rtl/common/brx_sync.v",
      "rtl/top/brx.v",
      "rtl/top/brx_carry_select_adder.v",
      "rtl/top/brx_cfg_counter.v",
      "rtl/top/brx_cfg_port.v",
      "rtl/top/brx_core_regs.v",
      "rtl/top/brx_core_reset.v",
      "rtl/top/brx_egress.v",
      "rtl/top/brx_frame_store.v",
      "rtl/top/brx_merge.v",
      "rtl/top/brx_staging.v",
      "rtl/top/brx_time_base.v",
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
    ],
    "instance": "dut.u_carrier0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/brx_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/carrier/config.mk",
    "sdc": [
      "constraints/brx_carrier.func.sdc"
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
