{
  "top": "sde_group",
  "files": [
    "rtl/sde_group.v",
    "rtl/sde_group_ctrl.v",
    "rtl/sde_engine.v",
    "rtl/sde_engine_decoder.v",
    "rtl/sde_xbar.v",
    "rtl/sde_sram_512x64.v",
    "rtl/sde_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sde_tb",
    "files": [
      "rtl/sde_top.v",
      "rtl/sde_link_fifo.v",
      "rtl/sde_header_store.v",
      "rtl/sde_sram_256x64.v",
      "rtl/sde_router.v",
      "rtl/sde_word_order.v",
      "rtl/sde_sequencer.v",
      "rtl/sde_core_regs.v",
      "rtl/sde_axi_slave.v",
      "rtl/sde_clock_div.v",
      "rtl/sde_reset_sync.v",
      "tb/sde_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_group_nw",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=tokens",
      "+test=maps",
      "+test=short",
      "+test=late128",
      "+test=underrun",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=malformed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/group/config.mk",
    "sdc": [
      "constraints/sde_group.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
