{
  "top": "sxm_slice",
  "files": [
    "build/eco/src/rtl/sxm_slice.sv",
    "build/eco/src/rtl/sxm_instruction_pipe.sv",
    "build/eco/src/rtl/sxm_pattern_table.sv",
    "build/eco/src/rtl/sxm_pattern_ram.sv",
    "build/eco/src/rtl/sxm_middle_switches.sv",
    "build/eco/src/rtl/sxm_register_file.sv",
    "build/eco/src/rtl/sxm_register_port.sv",
    "build/eco/src/rtl/sxm_sync.sv",
    "build/eco/src/rtl/sxm_lane_group.sv",
    "build/eco/src/rtl/sxm_byte_crossbar.sv",
    "build/eco/src/rtl/sxm_transposer.sv",
    "build/eco/src/rtl/sxm_corner_turn.sv",
    "build/eco/src/rtl/sxm_staging_bank.sv",
    "build/eco/src/rtl/sxm_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "regclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sxm_slice_tb",
    "files": [
      "build/eco/src/tb/sxm_model.sv",
      "build/eco/src/tb/sxm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=permute",
      "+test=transpose",
      "+test=mixed",
      "+test=table",
      "+test=arbitration",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/sxm_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "sxm_lane_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sxm_slice_1ghz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
