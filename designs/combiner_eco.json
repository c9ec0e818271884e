{
  "top": "combiner",
  "files": [
    "build/eco/source/rtl/beam.v",
    "build/eco/source/rtl/beam_out.v",
    "build/eco/source/rtl/capture.v",
    "build/eco/source/rtl/clock_gate.v",
    "build/eco/source/rtl/combiner.v",
    "build/eco/source/rtl/csa_multiplier.v",
    "build/eco/source/rtl/csa_reduce.v",
    "build/eco/source/rtl/fp_add.v",
    "build/eco/source/rtl/fp_from_int.v",
    "build/eco/source/rtl/fp_mul.v",
    "build/eco/source/rtl/fp_to_fixed.v",
    "build/eco/source/rtl/inv_sqrt.v",
    "build/eco/source/rtl/mbist.v",
    "build/eco/source/rtl/mem_arbiter.v",
    "build/eco/source/rtl/prefix_adder.v",
    "build/eco/source/rtl/qr_array.v",
    "build/eco/source/rtl/qr_schedule.v",
    "build/eco/source/rtl/reg_file.v",
    "build/eco/source/rtl/reset_sync.v",
    "build/eco/source/rtl/ring_bridge.v",
    "build/eco/source/rtl/ring_node.v",
    "build/eco/source/rtl/rot_cell.v",
    "build/eco/source/rtl/snapshot.v",
    "build/eco/source/rtl/solver.v",
    "build/eco/source/rtl/solver_seq.v",
    "build/eco/source/rtl/sram_256x32.v",
    "build/eco/source/rtl/sram_512x32.v",
    "build/eco/source/rtl/sram_collar.v",
    "build/eco/source/rtl/sync_bit.v",
    "build/eco/source/rtl/timing.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "combiner_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/eco/source/tb/combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=symbols +then=close_strobes",
      "+test=interferer",
      "+test=clear +then=snap_enable",
      "+test=collide",
      "+test=bist",
      "+test=bist +sram_fault=u_window1",
      "+test=bist +sram_fault=u_weights +sram_fault_port=1",
      "+test=bist_traffic",
      "+test=core_reset +then=cut_access",
      "+test=ring_reset",
      "+test=clamp +then=rebuild_solve+reset_rebuild"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "beam"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/combiner/config.mk",
    "sdc": [
      "constraints/combiner_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
