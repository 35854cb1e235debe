{
  "top": "tempest_rdo",
  "files": [
    "rtl/rdo_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_level_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/apb_bridge.sv",
    "rtl/rdo_regs.sv",
    "rtl/satd_butterfly.sv",
    "rtl/satd_pipeline.sv",
    "rtl/lane_shift.sv",
    "rtl/pred_lane.sv",
    "rtl/merge_satd.sv",
    "rtl/cost_table.sv",
    "rtl/cost_pass.sv",
    "rtl/cost_tree.sv",
    "rtl/cost_emit.sv",
    "rtl/cost_decide.sv",
    "rtl/ref_sum.sv",
    "rtl/ref_ramp.sv",
    "rtl/ref_window.sv",
    "rtl/ref_builder.sv",
    "rtl/recon_port.sv",
    "rtl/above_line.sv",
    "rtl/seq_merge.sv",
    "rtl/seq_orig.sv",
    "rtl/rdo_sequencer.sv",
    "rtl/tempest_rdo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tempest_rdo_tb",
    "files": [
      "tb/tempest_rdo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload,edge_right,edge_bottom,prune48@100,edge_rows@1,edge_rows@4,edge_rows@7,edge_rows@10,edge_rows@14,edge_column@2,edge_column@6,edge_column@9,edge_column@12,bottom_odd@9,bottom_odd@10,corner_short@11,corner_even@13,corner_even@14,corner_short@16,bottom_even@8,corner_odd@13",
      "+test=stall +case=workload +seed=1",
      "+test=stall +case=edges +seed=2",
      "+test=stall +case=skip +seed=3",
      "+test=stall +case=modes +seed=4",
      "+test=stall +case=bright +seed=8",
      "+test=normal +case=border +seed=9",
      "+test=normal +case=smoothing +seed=10",
      "+test=rst_short +case=edges +seed=6",
      "+test=rst_core +case=workload",
      "+test=rst_apb +case=skip +seed=5",
      "+test=apb +case=modes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdo_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
