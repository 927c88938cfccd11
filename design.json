{
  "top": "redbud_fss",
  "files": [
    "rtl/fss_pkg.sv",
    "rtl/fss_sync.sv",
    "rtl/fss_reset_sync.sv",
    "rtl/fss_clock_gate.sv",
    "rtl/fss_metal_bit.sv",
    "rtl/fss_sram_256x64.sv",
    "rtl/fss_hash.sv",
    "rtl/fss_table.sv",
    "rtl/fss_stash.sv",
    "rtl/fss_lookup.sv",
    "rtl/fss_update.sv",
    "rtl/fss_learn.sv",
    "rtl/fss_framer.sv",
    "rtl/fss_merge.sv",
    "rtl/fss_regs.sv",
    "rtl/fss_reg_bridge.sv",
    "rtl/redbud_fss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "redbud_fss_tb",
    "files": [
      "tb/fss_ref_model.sv",
      "tb/fss_peer.sv",
      "tb/redbud_fss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "defines": {
      "EXPECTED_REVISION": "16'h0301"
    },
    "plusargs": [
      "+test=workload",
      "+test=table",
      "+test=stash +then=stash_rewrite",
      "+test=link +then=peer_rate",
      "+test=linkdown",
      "+test=full",
      "+test=crossing",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regs +then=timer_zero",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fss_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/redbud_fss_func.sdc"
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
