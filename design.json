{
  "top": "dpd_reconf",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ring_node.sv",
    "rtl/core_port.sv",
    "rtl/register_file.sv",
    "rtl/sequencer.sv",
    "rtl/capture_bank.sv",
    "rtl/capture_store.sv",
    "rtl/regressor_generator.sv",
    "rtl/booth_multiplier.sv",
    "rtl/rotation_lane.sv",
    "rtl/inverse_sqrt_table.sv",
    "rtl/boundary_cell.sv",
    "rtl/factor_bank.sv",
    "rtl/factor_store.sv",
    "rtl/residual_slots.sv",
    "rtl/solver_scheduler.sv",
    "rtl/solver.sv",
    "rtl/transform_bank.sv",
    "rtl/transform_store.sv",
    "rtl/coefficient_bank.sv",
    "rtl/coefficient_store.sv",
    "rtl/dpd_reconf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "dpd_reconf_tb",
    "files": [
      "tb/dpd_reconf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=transform",
      "+test=clamp",
      "+test=zero",
      "+test=ring_reset",
      "+test=resets",
      "+test=path",
      "+test=event_busy",
      "+test=table_rewrite",
      "+test=ring",
      "+test=status_window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
