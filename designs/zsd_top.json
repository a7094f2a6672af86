{
  "top": "zsd_top",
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
    "rtl/zsd_lane.sv",
    "rtl/zsd_sram_256x64.sv",
    "rtl/zsd_out_fifo.sv",
    "rtl/zsd_event_builder.sv",
    "rtl/zsd_mbist_ctrl.sv",
    "rtl/zsd_lane_pair.sv",
    "rtl/zsd_reg_port.sv",
    "rtl/zsd_top.sv"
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
    "top": "zsd_tb",
    "files": [
      "tb/zsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=mended",
      "+test=escape",
      "+test=daq_stall",
      "+test=mended_malformed",
      "+test=mended_enable",
      "+test=reset",
      "+test=mended_mbist",
      "+test=mbist_traffic",
      "+test=mbist_fault +stuck_mem=u_lane1-256x48 +stuck_bit=47 +stuck_mem2=u_lane2-64x64 +stuck_bit2=40 +stuck_mem3=256x64 +stuck_bit3=59",
      "+test=mbist_fault +stuck_mem=256x48 +stuck_bit=47 +stuck_mem2=64x64 +stuck_bit2=40 +stuck_mem3=256x64 +stuck_bit3=59"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "zsd_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/zsd_top.tcl",
    "sdc": [
      "sdc/zsd_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
