{
  "top": "rfc_top",
  "files": [
    "build/lp/src/rtl/common/rfc_cfg_port.sv",
    "build/lp/src/rtl/common/rfc_clock_gate.sv",
    "build/lp/src/rtl/common/rfc_reset_sync.sv",
    "build/lp/src/rtl/common/rfc_ring_node.sv",
    "build/lp/src/rtl/common/rfc_sync.sv",
    "build/lp/src/rtl/pair/rfc_carry_save.sv",
    "build/lp/src/rtl/pair/rfc_coef_ram.sv",
    "build/lp/src/rtl/pair/rfc_delay_ram.sv",
    "build/lp/src/rtl/pair/rfc_fir.sv",
    "build/lp/src/rtl/pair/rfc_lms.sv",
    "build/lp/src/rtl/pair/rfc_pair.sv",
    "build/lp/src/rtl/pair/rfc_pair_input.sv",
    "build/lp/src/rtl/pair/rfc_pair_regs.sv",
    "build/lp/src/rtl/pair/rfc_ref_line.sv",
    "build/lp/src/rtl/top/rfc_capture.sv",
    "build/lp/src/rtl/top/rfc_capture_ram.sv",
    "build/lp/src/rtl/top/rfc_column_station.sv",
    "build/lp/src/rtl/top/rfc_eq_port.sv",
    "build/lp/src/rtl/top/rfc_lane.sv",
    "build/lp/src/rtl/top/rfc_ring_station.sv",
    "build/lp/src/rtl/top/rfc_step_schedule.sv",
    "build/lp/src/rtl/top/rfc_top.sv",
    "build/lp/src/rtl/top/rfc_top_regs.sv",
    "tests/read_use/read_use_bind.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "rfc_tb",
    "files": [
      "build/lp/src/tb/rfc_model.sv",
      "build/lp/src/tb/rfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset +then=capture",
      "+test=ring +then=step_writes",
      "+test=coef",
      "+test=gaps +then=hold_resets",
      "+test=reset_phase",
      "+test=sweep +then=delay",
      "+test=slots +then=dc_hold",
      "+test=converge",
      "+test=control",
      "+test=converge_inverted +then=adapt_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lp/src/tb/rfc_model.sv",
  "macros": [
    "rfc_pair",
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rfc_top.sdc"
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
