{
  "top": "sxm_lane_group",
  "files": [
    "rtl/sxm_lane_group.sv",
    "rtl/sxm_byte_crossbar.sv",
    "rtl/sxm_transposer.sv",
    "rtl/sxm_corner_turn.sv",
    "rtl/sxm_staging_bank.sv",
    "rtl/sxm_clock_gate.sv"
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
    "top": "sxm_slice_tb",
    "files": [
      "rtl/sxm_slice.sv",
      "rtl/sxm_instruction_pipe.sv",
      "rtl/sxm_pattern_table.sv",
      "rtl/sxm_pattern_ram.sv",
      "rtl/sxm_middle_switches.sv",
      "rtl/sxm_register_file.sv",
      "rtl/sxm_register_port.sv",
      "rtl/sxm_sync.sv",
      "tb/sxm_model.sv",
      "tb/sxm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=crossbar"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sxm_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sxm_lane_group_1ghz_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
