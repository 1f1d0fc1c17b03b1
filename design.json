{
  "top": "trk_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_sp.sv",
    "rtl/trig_rom.sv",
    "rtl/phase_gen.sv",
    "rtl/replica_lane.sv",
    "rtl/normal_acc.sv",
    "rtl/chol_multiplier.sv",
    "rtl/chol_reciprocal.sv",
    "rtl/chol_solver.sv",
    "rtl/iter_sched.sv",
    "rtl/corr_writer.sv",
    "rtl/corr_store.sv",
    "rtl/state_store.sv",
    "rtl/result_out.sv",
    "rtl/ahb_slave.sv",
    "rtl/ahb_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/mem_bist.sv",
    "rtl/sample_stage.sv",
    "rtl/trk_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "smp_clk",
      "period_ns": 15.273,
      "target_ns": 15.273
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/ahb_monitor.sv",
      "tb/corr_driver.sv",
      "tb/result_monitor.sv",
      "tb/sample_checker.sv",
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=fits",
      "+test=link",
      "+test=ahb",
      "+test=reset",
      "+test=crossing",
      "+test=bist",
      "+test=hazards",
      "+test=sample",
      "+test=reset +seed=2",
      "+test=crossing +seed=2",
      "+test=state"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/floorplan.toml",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
