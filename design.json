{
  "top": "aclr_engine",
  "files": [
    "rtl/common/aclr_clock_gate.sv",
    "rtl/common/aclr_coef_ram.sv",
    "rtl/common/aclr_delay_ram.sv",
    "rtl/common/aclr_reset_sync.sv",
    "rtl/common/aclr_sync.sv",
    "rtl/common/aclr_trace_ram.sv",
    "rtl/slice/aclr_cic.sv",
    "rtl/slice/aclr_detector.sv",
    "rtl/slice/aclr_filter.sv",
    "rtl/slice/aclr_filter_context.sv",
    "rtl/slice/aclr_filter_mac.sv",
    "rtl/slice/aclr_nco_mixer.sv",
    "rtl/slice/aclr_scheduler.sv",
    "rtl/slice/aclr_sine_table.sv",
    "rtl/slice/aclr_slice.sv",
    "rtl/slice/aclr_slice_bist.sv",
    "rtl/top/aclr_clock_control.sv",
    "rtl/top/aclr_collector.sv",
    "rtl/top/aclr_engine.sv",
    "rtl/top/aclr_gate_dist.sv",
    "rtl/top/aclr_global_regs.sv",
    "rtl/top/aclr_jtag_tap.sv",
    "rtl/top/aclr_mbist_ctrl.sv",
    "rtl/top/aclr_reg_port.sv",
    "rtl/top/aclr_sample_dist.sv",
    "rtl/top/aclr_sweep_timer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aclr_engine_tb",
    "files": [
      "tb/aclr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=bins",
      "+test=extremes",
      "+test=sweeps",
      "+test=resets",
      "+test=access",
      "+test=jtag_bist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/aclr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "aclr_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aclr_engine/config.mk",
    "sdc": [
      "constraints/aclr_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_filtered_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}