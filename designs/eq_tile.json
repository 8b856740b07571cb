{
  "top": "eq_tile",
  "files": [
    "rtl/pkg/eq_pkg.sv",
    "rtl/lib/eq_clock_gate.sv",
    "rtl/tile/eq_coefficients.sv",
    "rtl/tile/eq_dfe.sv",
    "rtl/tile/eq_error_pack.sv",
    "rtl/tile/eq_ffe.sv",
    "rtl/tile/eq_lane_pass.sv",
    "rtl/tile/eq_rotation.sv",
    "rtl/tile/eq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": null,
  "bench": {
    "top": "belitung_tb",
    "files": [
      "rtl/lib/eq_dec_ram.sv",
      "rtl/lib/eq_feed_ram.sv",
      "rtl/lib/eq_reset_sync.sv",
      "rtl/lib/eq_sync.sv",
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
      "rtl/top/eq_trig_rom.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "tb/eq_ref_pkg.sv",
      "tb/belitung_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "model": "model/belitung_model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_tile/config.mk",
    "sdc": [
      "constraints/eq_tile.func.sdc"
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