{
  "top": "centroider",
  "files": [
    "rtl/centroider_pkg.sv",
    "rtl/acc_lane.sv",
    "rtl/accumulator.sv",
    "rtl/ahb_regs.sv",
    "rtl/arith_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/column_powers.sv",
    "rtl/commit_transfer.sv",
    "rtl/config_regs.sv",
    "rtl/fit_engine.sv",
    "rtl/fit_queue.sv",
    "rtl/fit_reref.sv",
    "rtl/fit_reref_program.sv",
    "rtl/fit_sequencer.sv",
    "rtl/fit_solve_program.sv",
    "rtl/fit_unit.sv",
    "rtl/label_pool.sv",
    "rtl/labeler.sv",
    "rtl/lane_adder.sv",
    "rtl/lane_leading_zeros.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_seed_table.sv",
    "rtl/log_lookup.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/pixel_classify.sv",
    "rtl/pixel_front.sv",
    "rtl/reset_sync.sv",
    "rtl/run_builder.sv",
    "rtl/run_expand.sv",
    "rtl/run_fifo.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/status_sync.sv",
    "rtl/stream_out.sv",
    "rtl/sync_2ff.sv",
    "rtl/undistort.sv",
    "rtl/undistort_program.sv",
    "rtl/undistort_slot.sv",
    "rtl/centroider.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "centroider_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/ahb_monitor.sv",
      "tb/axis_sink.sv",
      "tb/pixel_source.sv",
      "tb/record_checker.sv",
      "tb/centroider_tb.sv"
    ],
    "inc": ["tb"],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=mbist",
      "+test=regs",
      "+test=resets",
      "+test=shapes",
      "+test=frames",
      "+test=calibration",
      "+test=backpressure",
      "+test=overflow",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/centroider_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "sat_blob_cycles_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
