{
  "top": "jc_top",
  "files": [
    "rtl/jc_clock_gate.sv",
    "rtl/jc_clock_mux.sv",
    "rtl/jc_sincos_table.sv",
    "rtl/jc_rotator.sv",
    "rtl/jc_phase_interp.sv",
    "rtl/jc_farrow.sv",
    "rtl/jc_gearbox.sv",
    "rtl/jc_divider2.sv",
    "rtl/jc_estimator_config.sv",
    "rtl/jc_config_core.sv",
    "rtl/jc_cordic.sv",
    "rtl/jc_delay_line.sv",
    "rtl/jc_divider4.sv",
    "rtl/jc_estimate_handoff.sv",
    "rtl/jc_lane_register.sv",
    "rtl/jc_loop_filter.sv",
    "rtl/jc_pilot_decimator.sv",
    "rtl/jc_reset_sync.sv",
    "rtl/jc_ring_node.sv",
    "rtl/jc_sample_input.sv",
    "rtl/jc_scaler.sv",
    "rtl/jc_sram_128x64.sv",
    "rtl/jc_sync.sv",
    "rtl/jc_unwrap.sv",
    "rtl/jc_valid_line.sv",
    "rtl/jc_subcarrier.sv",
    "rtl/jc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jc_tb",
    "files": [
      "tb/jc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sync_phase",
      "+test=offsets",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=sample_gaps",
      "+test=pilot_gaps",
      "+test=pilot_fade",
      "+test=phase_move",
      "+test=config_change",
      "+test=extremes",
      "+test=scan_capture"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/jc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "jc_subcarrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jc_top/config.mk",
    "sdc": [
      "constraints/jc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
