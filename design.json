{
  "top": "hoylake_chip",
  "files": [
    "rtl/sync2.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/spi_arm_latch.v",
    "rtl/sram_2p1024x32.v",
    "rtl/sram_1p512x32.v",
    "rtl/sram_1p256x32.v",
    "rtl/sine_rom.v",
    "rtl/sine_lookup.v",
    "rtl/front_multiplier.v",
    "rtl/frame_timer.v",
    "rtl/serial_rx.v",
    "rtl/serial_tx.v",
    "rtl/blanking.v",
    "rtl/refgen.v",
    "rtl/notch.v",
    "rtl/frontend.v",
    "rtl/rls_saturate.v",
    "rtl/rls_mul.v",
    "rtl/reciprocal.v",
    "rtl/rls_lane.v",
    "rtl/cov_store.v",
    "rtl/rls_ctrl.v",
    "rtl/rls_engine.v",
    "rtl/spi_slave.v",
    "rtl/spi_regs.v",
    "rtl/mbist.v",
    "rtl/init_seq.v",
    "rtl/reset_ctrl.v",
    "rtl/hoylake_core.v",
    "rtl/hoylake_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hoylake_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/spi_master.sv",
      "tb/frame_monitor.sv",
      "tb/frame_io.sv",
      "tb/hoylake_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=blanking",
      "+test=stimstop",
      "+test=stimstop1hz",
      "+test=shift8",
      "+test=registers",
      "+test=resets",
      "+test=softreset",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hoylake_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hoylake_func.sdc"
    ]
  },
  "goal": {
    "figure": "update_budget_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Bausteine f\u00fcr synchrone, serielle Schnittstellen"
    ]
  }
}
