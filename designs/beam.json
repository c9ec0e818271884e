{
  "top": "beam",
  "files": [
    "rtl/beam.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "combiner_tb",
    "files": [
      "rtl/beam_out.v",
      "rtl/capture.v",
      "rtl/clock_gate.v",
      "rtl/combiner.v",
      "rtl/csa_multiplier.v",
      "rtl/csa_reduce.v",
      "rtl/fp_add.v",
      "rtl/fp_from_int.v",
      "rtl/fp_mul.v",
      "rtl/fp_to_fixed.v",
      "rtl/inv_sqrt.v",
      "rtl/mbist.v",
      "rtl/mem_arbiter.v",
      "rtl/prefix_adder.v",
      "rtl/qr_array.v",
      "rtl/qr_schedule.v",
      "rtl/reg_file.v",
      "rtl/reset_sync.v",
      "rtl/ring_bridge.v",
      "rtl/ring_node.v",
      "rtl/rot_cell.v",
      "rtl/snapshot.v",
      "rtl/solver.v",
      "rtl/solver_seq.v",
      "rtl/sram_256x32.v",
      "rtl/sram_512x32.v",
      "rtl/sram_collar.v",
      "rtl/sync_bit.v",
      "rtl/timing.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "instance": "dut.u_beam0",
    "plusargs": [
      "+test=workload",
      "+test=symbols",
      "+test=interferer",
      "+test=clear",
      "+test=collide",
      "+test=bist",
      "+test=bist +sram_fault=u_window1",
      "+test=bist +sram_fault=u_weights +sram_fault_port=1",
      "+test=bist_traffic",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=clamp"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/beam.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/beam/config.mk",
    "sdc": [
      "constraints/beam_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
