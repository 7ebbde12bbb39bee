{
  "top": "mainmast_wsr",
  "files": [
    "rtl/wsr_sync.sv",
    "rtl/wsr_reset.sv",
    "rtl/wsr_clock_gate.sv",
    "rtl/wsr_sram.sv",
    "rtl/wsr_bist_collar.sv",
    "rtl/wsr_bist_controller.sv",
    "rtl/wsr_capture.sv",
    "rtl/wsr_config.sv",
    "rtl/wsr_scan_read.sv",
    "rtl/wsr_correlator_lane.sv",
    "rtl/wsr_correlator.sv",
    "rtl/wsr_peak.sv",
    "rtl/wsr_energy.sv",
    "rtl/wsr_decision.sv",
    "rtl/wsr_readout.sv",
    "rtl/mainmast_wsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mainmast_wsr_tb",
    "files": [
      "tb/mainmast_wsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=limits",
      "+test=splice",
      "+test=bist",
      "+test=bist_fault +ram_fault=sample_bank[8],sample_bank[17],g_good_bank[3],good_bank[8] +ram_fault_cycles=6000,12000,18000,24000 +ram_bridge=good_bank[8] +ram_bridge_word=85 +ram_bridge_cycles=30000",
      "+test=modes +seed=1",
      "+test=datapath +ram_fault=u_macro +ram_fault_cycles=6000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wsr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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
