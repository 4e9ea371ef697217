{
  "top": "gacrux_me",
  "files": [
    "rtl/me_sram.sv",
    "rtl/me_icg.sv",
    "rtl/me_sync.sv",
    "rtl/me_rstsync.sv",
    "rtl/me_afifo.sv",
    "rtl/me_bankctl.sv",
    "rtl/me_wbank.sv",
    "rtl/me_refill.sv",
    "rtl/me_unpack.sv",
    "rtl/me_refregs.sv",
    "rtl/me_blkbuf.sv",
    "rtl/me_scale.sv",
    "rtl/me_sadcol.sv",
    "rtl/me_best.sv",
    "rtl/me_gather.sv",
    "rtl/me_coef.sv",
    "rtl/me_fir8.sv",
    "rtl/me_result.sv",
    "rtl/me_refine.sv",
    "rtl/me_sched.sv",
    "rtl/gacrux_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gacrux_me_tb",
    "files": [
      "tb/gacrux_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +test=workload",
      "+case=ratios",
      "+case=stream +test=newpic_hold",
      "+case=edges",
      "+case=single",
      "+case=resets +test=rst_core +seed=4",
      "+case=resets +test=rst_fab +seed=5",
      "+case=resets +test=rst_both +seed=8 +verilator+rand+reset+2",
      "+case=resets +test=sweep +seed=11",
      "+case=stream +test=stalls +seed=2",
      "+case=ratios +test=stalls +seed=4",
      "+case=resets +test=rst_core +seed=5 +test_mode=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gacrux_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.266 (Versatile Video Coding), clauses 8.5.6.3.1 and 8.5.6.3.2",
      "Harris, Introduction to CMOS VLSI Design, Lecture 12: Datapath Functional Units"
    ]
  }
}
