{
  "top": "sic_part",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_bist_collar.sv",
    "rtl/sic_sram_256x128.sv",
    "rtl/sic_sram_256x64.sv",
    "rtl/sic_adder.sv",
    "rtl/sic_booth.sv",
    "rtl/sic_csa_tree.sv",
    "rtl/sic_cmul.sv",
    "rtl/sic_slicer.sv",
    "rtl/sic_lane.sv",
    "rtl/sic_update.sv",
    "rtl/sic_datapath.sv",
    "rtl/sic_loader.sv",
    "rtl/sic_coef_ctrl.sv",
    "rtl/sic_pass_ctrl.sv",
    "rtl/sic_part.sv"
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
    "top": "sic_tb",
    "files": [
      "rtl/sic_sync.sv",
      "rtl/sic_reset_sync.sv",
      "rtl/sic_ring.sv",
      "rtl/sic_tap.sv",
      "rtl/sic_mbist_ctrl.sv",
      "rtl/sic_dist.sv",
      "rtl/sic_staging.sv",
      "rtl/sic_seq.sv",
      "rtl/sic_merge.sv",
      "rtl/muntjac_sic.sv",
      "tb/sic_fault_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/sic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=subbands",
      "+test=backpressure +seed=3",
      "+test=slots",
      "+test=smp_last",
      "+test=coef_rules,leak_invalid",
      "+test=resets,ring_status_reset",
      "+test=reset_min +seed=5",
      "+test=mbist",
      "+test=mbist_stuck,mbist_reset_read",
      "+test=mbist_traffic"
    ],
    "instance": "dut.g_part[0].u_part"
  },
  "spec": "doc/spec.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sic_part/config.mk",
    "sdc": [
      "constraints/sic_part.sdc"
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
