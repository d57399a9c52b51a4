{
  "top": "sss_tile",
  "files": [
    "rtl/sss_tile*.v",
    "rtl/sss_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sss_tb",
    "files": [
      "rtl/sss_top.v",
      "rtl/sss_top_reset.v",
      "rtl/sss_ingest.v",
      "rtl/sss_phase_control.v",
      "rtl/sss_lane.v",
      "rtl/sss_halo_feeder.v",
      "rtl/sss_sram_wrapper.v",
      "rtl/sss_selector*.v",
      "rtl/sss_record_output.v",
      "rtl/sss_status.v",
      "tb/sss_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "instance": "dut.g_strip[3].u_tile",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_a",
      "+test=random_b",
      "+test=boundary",
      "+test=directed",
      "+test=extremes_a",
      "+test=extremes_b",
      "+test=malformed",
      "+test=error_cause",
      "+test=backpressure",
      "+test=reset_a",
      "+test=reset_b"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20
  },
  "spec": "doc/spec.rst",
  "model": "model/sss_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sss_tile/config.mk",
    "sdc": [
      "constraints/sss_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
