{
  "top": "zsd_lane",
  "files": [
    "rtl/zsd_pkg.sv",
    "rtl/zsd_clock_gate.sv",
    "rtl/zsd_reset_sync.sv",
    "rtl/zsd_sram_256x48.sv",
    "rtl/zsd_sram_64x64.sv",
    "rtl/zsd_code_table.sv",
    "rtl/zsd_parser.sv",
    "rtl/zsd_decoder_bank.sv",
    "rtl/zsd_resolver.sv",
    "rtl/zsd_predictor.sv",
    "rtl/zsd_scatter.sv",
    "rtl/zsd_lane_bist.sv",
    "rtl/zsd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zsd_lane_tb",
    "files": [
      "tb/zsd_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=decode_edges",
      "+test=escape",
      "+test=malformed",
      "+test=enable",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fault +stuck_mem=256x48 +stuck_bit=47 +stuck_mem2=64x64 +stuck_bit2=40",
      "+test=hunt_window",
      "+test=mbist_freeze",
      "+test=header_hunt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/zsd_lane.tcl",
    "sdc": [
      "sdc/zsd_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
