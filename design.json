{
  "top": "meshlet_binner",
  "files": [
    "rtl/mlb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mlb_reset.sv",
    "rtl/mlb_sram_256x32.sv",
    "rtl/mlb_sram_64x256.sv",
    "rtl/mlb_prefix_adder.sv",
    "rtl/mlb_leading_zeros.sv",
    "rtl/mlb_booth_encoder.sv",
    "rtl/mlb_partial_products.sv",
    "rtl/mlb_fp_compare.sv",
    "rtl/mlb_fp_add.sv",
    "rtl/mlb_fp_mul.sv",
    "rtl/mlb_fp_rcp.sv",
    "rtl/mlb_fp_lane.sv",
    "rtl/mlb_cone_compare.sv",
    "rtl/mlb_rect_unit.sv",
    "rtl/mlb_bin_divide.sv",
    "rtl/mlb_cull_pipeline.sv",
    "rtl/mlb_record_unpacker.sv",
    "rtl/mlb_descriptor_file.sv",
    "rtl/mlb_binner.sv",
    "rtl/mlb_payload_writer.sv",
    "rtl/mlb_triangle_tester.sv",
    "rtl/mlb_vertex_file.sv",
    "rtl/mlb_replay_expander.sv",
    "rtl/meshlet_binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "meshlet_binner_tb",
    "files": [
      "tb/meshlet_binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=back_to_back +case=back_to_back",
      "+test=tokens +case=tokens",
      "+test=config_between +case=config_between",
      "+test=output_stall +case=boundaries +survivor_stall=40 +replay_stall=40 +seed=5",
      "+test=full_and_empty +case=full_and_empty",
      "+test=payload_order_errors +case=payload_order_errors",
      "+test=counts +case=counts",
      "+test=fp_special +case=fp_special",
      "+test=reset +case=back_to_back +stream=record,payload,survivor,replay +power_up_traffic=1 +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset +case=tokens +stream=all,idle,all,record +survivor_stall=30 +replay_stall=30 +seed=12",
      "+test=clear +case=clear +stream=idle +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlb_model/__init__.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/meshlet_binner/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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