{
  "top": "gacrux_me",
  "files": [
    "build/eco1/src/rtl/me_sram.sv",
    "build/eco1/src/rtl/me_icg.sv",
    "build/eco1/src/rtl/me_sync.sv",
    "build/eco1/src/rtl/me_rstsync.sv",
    "build/eco1/src/rtl/me_afifo.sv",
    "build/eco1/src/rtl/me_bankctl.sv",
    "build/eco1/src/rtl/me_wbank.sv",
    "build/eco1/src/rtl/me_refill.sv",
    "build/eco1/src/rtl/me_unpack.sv",
    "build/eco1/src/rtl/me_refregs.sv",
    "build/eco1/src/rtl/me_blkbuf.sv",
    "build/eco1/src/rtl/me_scale.sv",
    "build/eco1/src/rtl/me_sadcol.sv",
    "build/eco1/src/rtl/me_best.sv",
    "build/eco1/src/rtl/me_gather.sv",
    "build/eco1/src/rtl/me_coef.sv",
    "build/eco1/src/rtl/me_fir8.sv",
    "build/eco1/src/rtl/me_result.sv",
    "build/eco1/src/rtl/me_refine.sv",
    "build/eco1/src/rtl/me_sched.sv",
    "build/eco1/src/rtl/gacrux_me.sv"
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
      "build/eco1/src/tb/gacrux_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +test=workload",
      "+case=counts +test=stalls +seed=3 +fill_tag=7a0c +fills=2",
      "+case=stream +test=newpic_hold",
      "+case=edges",
      "+case=single",
      "+case=counts +test=rst_core +seed=4",
      "+case=resets +test=rst_fab +seed=5",
      "+case=resets +test=rst_both +seed=8 +verilator+rand+reset+2",
      "+case=resets +test=sweep +seed=11",
      "+case=stream +test=stalls +seed=2",
      "+case=ratios +test=stalls +seed=4",
      "+case=resets +test=rst_core +seed=5 +test_mode=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/gacrux_model.py",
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
