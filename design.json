{
  "top": "echo_dpd",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/pattern_table.sv",
    "rtl/table_adapt.sv",
    "rtl/reference_history.sv",
    "rtl/compressor_row.sv",
    "rtl/carry_save_tree.sv",
    "rtl/phase_reduction.sv",
    "rtl/cancel_output.sv",
    "rtl/reference_delay.sv",
    "rtl/tap_adapt.sv",
    "rtl/register_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/echo_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echo_dpd_tb",
    "files": [
      "models/fakeregfile_64x64.v",
      "models/fakeregfile_128x64.v",
      "tb/echo_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ps/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=initialise",
      "+test=delay_limits",
      "+test=freeze",
      "+test=readback",
      "+test=saturation",
      "+test=single_tap",
      "+test=inverted",
      "+test=gaps",
      "+test=invert_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/echo_dpd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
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
