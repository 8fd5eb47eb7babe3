{
  "top": "vsb_sched",
  "files": [
    "build/settle_min/rtl/sync_2ff.sv",
    "build/settle_min/rtl/reset_sync.sv",
    "build/settle_min/rtl/clock_gate.sv",
    "build/settle_min/rtl/sram_512x32.sv",
    "build/settle_min/rtl/sram_256x32.sv",
    "build/settle_min/rtl/reg_port.sv",
    "build/settle_min/rtl/csr.sv",
    "build/settle_min/rtl/shot_intake.sv",
    "build/settle_min/rtl/shot_window.sv",
    "build/settle_min/rtl/pool_refill.sv",
    "build/settle_min/rtl/cand_pool.sv",
    "build/settle_min/rtl/settle_eval.sv",
    "build/settle_min/rtl/issue_select.sv",
    "build/settle_min/rtl/seg_loader.sv",
    "build/settle_min/rtl/reorder_loop.sv",
    "build/settle_min/rtl/md_unit.sv",
    "build/settle_min/rtl/timing_gen.sv",
    "build/settle_min/rtl/vsb_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "vsb_sched_tb",
    "files": [
      "build/settle_min/tb/vsb_sched_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/settle_min/tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=sizes +seed=1",
      "+test=segments +seed=1",
      "+test=malformed +seed=1",
      "+test=tables +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep +seed=1",
      "+test=settle_floor +seed=1",
      "+test=floor_writes +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/settle_min/model/vsb_sched_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vsb_sched_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
