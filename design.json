{
  "top": "field_mapper",
  "files": [
    "rtl/field_mapper_pkg.sv",
    "rtl/field_mapper_grade_base.sv",
    "rtl/full_adder.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x28.sv",
    "rtl/arccos_lane.sv",
    "rtl/gain_product.sv",
    "rtl/arm_drive.sv",
    "rtl/bit_sync.sv",
    "rtl/config_regs.sv",
    "rtl/cordic_stage.sv",
    "rtl/cordic.sv",
    "rtl/fir_term.sv",
    "rtl/fir_lane.sv",
    "rtl/fir_pairs.sv",
    "rtl/fir.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/symbol_input.sv",
    "rtl/sram_256x32.sv",
    "rtl/tap_store.sv",
    "rtl/unwrap.sv",
    "rtl/field_mapper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "field_mapper_tb",
    "files": [
      "tb/field_mapper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 33,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=stall_each",
      "+test=ring",
      "+test=tapset",
      "+test=rotation",
      "+test=saturation",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=bubbles",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/field_mapper_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/field_mapper/setup.tcl",
    "sdc": [
      "constraints/field_mapper_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
