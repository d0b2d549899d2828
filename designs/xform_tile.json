{
  "top": "xform_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/leading_zero_count.sv",
    "rtl/significand_increment.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp32_add.sv",
    "rtl/morton_quant.sv",
    "rtl/xform_lane.sv",
    "rtl/xform_tile.sv"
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
    "top": "buru_tlas_tb",
    "files": [
      "rtl/apb_regs.sv",
      "rtl/bin_ram.sv",
      "rtl/bin_unit.sv",
      "rtl/bit_sync.sv",
      "rtl/broadcast_stage.sv",
      "rtl/build_ctrl.sv",
      "rtl/buru_tlas.sv",
      "rtl/collect.sv",
      "rtl/dispatcher.sv",
      "rtl/fetch.sv",
      "rtl/job_queue.sv",
      "rtl/reset_sync.sv",
      "rtl/result_buffer.sv",
      "rtl/result_ram.sv",
      "rtl/ring_centre_buffer.sv",
      "rtl/ring_east_buffer.sv",
      "rtl/ring_stage.sv",
      "rtl/ring_west_buffer.sv",
      "rtl/scene_setup.sv",
      "rtl/stage_buffer.sv",
      "rtl/stage_ram.sv",
      "rtl/write_buffer.sv",
      "tb/fp32_ref_pkg.sv",
      "tb/buru_ref_pkg.sv",
      "tb/buru_tb_pkg.sv",
      "tb/buru_tlas_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=stalls +seed=2",
      "+test=onebin +seed=3",
      "+test=clash +seed=4",
      "+test=arith +seed=5",
      "+test=ring +seed=6",
      "+test=apb +seed=7",
      "+test=apbreset +seed=8",
      "+test=corereset +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tlas.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/xform_tile/config.mk",
    "sdc": [
      "flow/xform_tile/func.sdc"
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
