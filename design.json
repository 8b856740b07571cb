{
  "top": "belitung_eq",
  "files": [
    "rtl/pkg/eq_pkg.sv",
    "rtl/lib/eq_clock_gate.sv",
    "rtl/lib/eq_dec_ram.sv",
    "rtl/lib/eq_feed_ram.sv",
    "rtl/lib/eq_reset_sync.sv",
    "rtl/lib/eq_sync.sv",
    "rtl/tile/eq_coefficients.sv",
    "rtl/tile/eq_dfe.sv",
    "rtl/tile/eq_error_pack.sv",
    "rtl/tile/eq_ffe.sv",
    "rtl/tile/eq_lane_pass.sv",
    "rtl/tile/eq_rotation.sv",
    "rtl/tile/eq_tile.sv",
    "rtl/top/belitung_eq.sv",
    "rtl/top/eq_adapt_engine.sv",
    "rtl/top/eq_broadcast.sv",
    "rtl/top/eq_collector.sv",
    "rtl/top/eq_control.sv",
    "rtl/top/eq_core_shadow.sv",
    "rtl/top/eq_feeder.sv",
    "rtl/top/eq_lane_interface.sv",
    "rtl/top/eq_output_sequencer.sv",
    "rtl/top/eq_reg_file.sv",
    "rtl/top/eq_rotation_matrix.sv",
    "rtl/top/eq_slot_scheduler.sv",
    "rtl/top/eq_trig_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "belitung_tb",
    "files": [
      "tb/eq_ref_pkg.sv",
      "tb/belitung_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=sparse",
      "+test=core_reset",
      "+test=reset_pulse",
      "+test=cfg_reset",
      "+test=overflow",
      "+test=commit",
      "+test=commit_race",
      "+test=double_commit",
      "+test=reset_defaults",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/belitung_model/top.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "eq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/belitung_eq/config.mk",
    "sdc": [
      "constraints/belitung_eq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}