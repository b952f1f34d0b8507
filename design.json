{
  "top": "cxl_txll",
  "files": [
    "rtl/txll_sync.sv",
    "rtl/txll_clock_gate.sv",
    "rtl/txll_sram.sv",
    "rtl/txll_crc.sv",
    "rtl/txll_ctx.sv",
    "rtl/txll_pack.sv",
    "rtl/txll_retry.sv",
    "rtl/txll_sched.sv",
    "rtl/txll_rbuf.sv",
    "rtl/txll_out.sv",
    "rtl/txll_ring.sv",
    "rtl/txll_csr.sv",
    "rtl/cxl_txll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "cxl_txll_tb",
    "files": [
      "tb/txll_ref.sv",
      "tb/cxl_txll_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=stress +seed=2 +ready",
      "+test=wrap +retry +held +priority +discard",
      "+test=errors +saturate +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ring +saturate",
      "+test=resets +crossing +reset_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/txll_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cxl_txll_func.sdc",
      "constraints/cxl_txll_common.sdc"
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
