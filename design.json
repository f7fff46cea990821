{
  "top": "tic_top",
  "files": [
    "rtl/tic_pkg.sv",
    "rtl/tic_capture_memory.sv",
    "rtl/tic_clock_gate.sv",
    "rtl/tic_estimator.sv",
    "rtl/tic_estimator_cordic.sv",
    "rtl/tic_estimator_dft.sv",
    "rtl/tic_estimator_divider.sv",
    "rtl/tic_estimator_pack.sv",
    "rtl/tic_estimator_result.sv",
    "rtl/tic_estimator_twiddle.sv",
    "rtl/tic_exchange.sv",
    "rtl/tic_output.sv",
    "rtl/tic_quad.sv",
    "rtl/tic_quad_align.sv",
    "rtl/tic_quad_capture.sv",
    "rtl/tic_quad_counter.sv",
    "rtl/tic_quad_csa_tree.sv",
    "rtl/tic_quad_farrow.sv",
    "rtl/tic_quad_registers.sv",
    "rtl/tic_quad_trim.sv",
    "rtl/tic_register_decode.sv",
    "rtl/tic_register_port.sv",
    "rtl/tic_release.sv",
    "rtl/tic_reset_sync.sv",
    "rtl/tic_sync.sv",
    "rtl/tic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "fwd_clk0",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "fwd_clk1",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "fwd_clk2",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "fwd_clk3",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_reg",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tic_tb",
    "files": [
      "tb/tic_tb_model.sv",
      "tb/tic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=slip",
      "+test=frame",
      "+test=resets",
      "+test=registers",
      "+test=calibration",
      "+test=cal_guards",
      "+test=clock_stop",
      "+test=core_reset_frame",
      "+test=commit_window",
      "+test=cal_reject"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "tic_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tic_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
