{
  "top": "ragwort_dbp",
  "files": [
    "rtl/dbp_sync.sv",
    "rtl/dbp_reset_sync.sv",
    "rtl/dbp_icg.sv",
    "rtl/dbp_sram_128x64.sv",
    "rtl/dbp_sram_64x64.sv",
    "rtl/dbp_sram_64x256.sv",
    "rtl/dbp_event.sv",
    "rtl/dbp_predictor.sv",
    "rtl/dbp_sampler.sv",
    "rtl/dbp_match_group.sv",
    "rtl/dbp_match.sv",
    "rtl/dbp_demote.sv",
    "rtl/dbp_mesh_tx.sv",
    "rtl/dbp_regs_port.sv",
    "rtl/dbp_regs.sv",
    "rtl/dbp_mbist_check.sv",
    "rtl/dbp_mbist_1r1w.sv",
    "rtl/dbp_mbist_sp.sv",
    "rtl/dbp_mbist.sv",
    "rtl/dbp_tap.sv",
    "rtl/ragwort_dbp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ragwort_dbp_tb",
    "files": [
      "tb/models/dbp_fault_pkg.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/dbp_model.sv",
      "tb/dbp_traffic.sv",
      "tb/dbp_bypass_tap.sv",
      "tb/ragwort_dbp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=counters",
      "+test=sampler",
      "+test=resets",
      "+test=regs",
      "+test=tap",
      "+test=bist",
      "+test=faults",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dbp_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ragwort_dbp.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
