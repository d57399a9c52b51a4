{
  "top": "sss_tile",
  "files": [
    "rtl/sss_tile.v",
    "rtl/sss_tile_backward.v",
    "rtl/sss_tile_config.v",
    "rtl/sss_tile_control.v",
    "rtl/sss_tile_dilation.v",
    "rtl/sss_tile_forward.v",
    "rtl/sss_tile_hazard.v",
    "rtl/sss_tile_line_buffer.v",
    "rtl/sss_tile_mask.v",
    "rtl/sss_tile_mask_cell.v",
    "rtl/sss_tile_mask_column.v",
    "rtl/sss_tile_reset.v",
    "rtl/sss_tile_row_assembly.v",
    "rtl/sss_tile_row_store.v",
    "rtl/sss_tile_score.v",
    "rtl/sss_tile_skew_buffer.v",
    "rtl/sss_tile_window_file.v",
    "rtl/sss_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/spec.rst",
  "model": "model/sss_model.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "sss_tb",
    "files": [
      "rtl/sss_halo_feeder.v",
      "rtl/sss_ingest.v",
      "rtl/sss_lane.v",
      "rtl/sss_phase_control.v",
      "rtl/sss_record_output.v",
      "rtl/sss_selector.v",
      "rtl/sss_selector_block.v",
      "rtl/sss_selector_charge.v",
      "rtl/sss_selector_list.v",
      "rtl/sss_selector_tree.v",
      "rtl/sss_sram_wrapper.v",
      "rtl/sss_status.v",
      "rtl/sss_top.v",
      "rtl/sss_top_reset.v",
      "tb/sss_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random_a",
      "+test=random_b",
      "+test=boundary",
      "+test=directed",
      "+test=extremes_a",
      "+test=extremes_b",
      "+test=malformed",
      "+test=backpressure",
      "+test=reset_a",
      "+test=reset_b"
    ],
    "instance": "dut.g_strip[0].u_tile"
  },
  "macros": [],
  "flow": {
    "config": "flow/sss_tile/config.mk",
    "sdc": [
      "constraints/sss_tile.sdc"
    ]
  }
}
