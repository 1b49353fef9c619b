{
  "top": "tench_rld",
  "files": [
    "rtl/tench_pkg.sv",
    "rtl/tench_tables_pkg.sv",
    "rtl/tench_axi.sv",
    "rtl/tench_axi_events.sv",
    "rtl/tench_axi_kernel_port.sv",
    "rtl/tench_clock_gate.sv",
    "rtl/tench_clock_mux.sv",
    "rtl/tench_clock_reset.sv",
    "rtl/tench_coates.sv",
    "rtl/tench_coates_lane.sv",
    "rtl/tench_hist_rx.sv",
    "rtl/tench_log.sv",
    "rtl/tench_picker.sv",
    "rtl/tench_ratio.sv",
    "rtl/tench_reciprocal.sv",
    "rtl/tench_res_tx.sv",
    "rtl/tench_rl.sv",
    "rtl/tench_rl_conv.sv",
    "rtl/tench_rl_pass.sv",
    "rtl/tench_rl_update.sv",
    "rtl/tench_rld.sv",
    "rtl/tench_sram_128x64.sv",
    "rtl/tench_sram_256x64.sv",
    "rtl/tench_sram_pins.sv"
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
    "top": "tench_rld_tb",
    "files": [
      "tb/tench_rld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset +seed=2",
      "+test=reset_axi +seed=3",
      "+test=framing +seed=4",
      "+test=case +case=coates +seed=5",
      "+test=case +case=picker +seed=6",
      "+test=case +case=zero_ratio +seed=7",
      "+test=case +case=saturate +seed=8",
      "+test=stall +seed=9",
      "+test=axi +seed=10",
      "+test=idle +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tench_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tench_rld/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_point_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
