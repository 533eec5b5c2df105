{
  "top": "rfc_pair",
  "files": [
    "rtl/common/rfc_cfg_port.sv",
    "rtl/common/rfc_clock_gate.sv",
    "rtl/common/rfc_reset_sync.sv",
    "rtl/common/rfc_ring_node.sv",
    "rtl/common/rfc_sync.sv",
    "rtl/pair/rfc_carry_save.sv",
    "rtl/pair/rfc_coef_ram.sv",
    "rtl/pair/rfc_delay_ram.sv",
    "rtl/pair/rfc_fir.sv",
    "rtl/pair/rfc_lms.sv",
    "rtl/pair/rfc_pair.sv",
    "rtl/pair/rfc_pair_input.sv",
    "rtl/pair/rfc_pair_regs.sv",
    "rtl/pair/rfc_ref_line.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/top/rfc_capture.sv",
      "rtl/top/rfc_capture_ram.sv",
      "rtl/top/rfc_column_station.sv",
      "rtl/top/rfc_eq_port.sv",
      "rtl/top/rfc_lane.sv",
      "rtl/top/rfc_ring_station.sv",
      "rtl/top/rfc_step_schedule.sv",
      "rtl/top/rfc_top.sv",
      "rtl/top/rfc_top_regs.sv",
      "tb/rfc_model.sv",
      "tb/rfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=coef",
      "+test=capture",
      "+test=gaps",
      "+test=delay",
      "+test=sweep",
      "+test=reset_phase",
      "+test=slots",
      "+test=converge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rfc_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rfc_pair.sdc"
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
