{
  "top": "iller_lane",
  "files": [
    "rtl/common/iller_clock_gate.sv",
    "rtl/common/iller_clock_mux.sv",
    "rtl/common/iller_gray_counter.sv",
    "rtl/common/iller_reset_sync.sv",
    "rtl/common/iller_sync.sv",
    "rtl/lane/iller_lane.sv",
    "rtl/lane/lane_clock.sv",
    "rtl/lane/lane_decoder.sv",
    "rtl/lane/lane_descrambler.sv",
    "rtl/lane/lane_deskew.sv",
    "rtl/lane/lane_elastic.sv",
    "rtl/lane/lane_gearbox.sv",
    "rtl/lane/lane_prbs.sv",
    "rtl/lane/lane_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lane_rclk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iller_gpd_tb",
    "files": [
      "rtl/top/gpd_apb.sv",
      "rtl/top/gpd_apb_counter_reset.sv",
      "rtl/top/gpd_apb_snapshot.sv",
      "rtl/top/gpd_apb_transfer.sv",
      "rtl/top/gpd_batch_table.sv",
      "rtl/top/gpd_clock.sv",
      "rtl/top/gpd_crc.sv",
      "rtl/top/gpd_credit.sv",
      "rtl/top/gpd_deskew.sv",
      "rtl/top/gpd_event_merge.sv",
      "rtl/top/gpd_header_check.sv",
      "rtl/top/gpd_link_writer.sv",
      "rtl/top/gpd_local_writer.sv",
      "rtl/top/gpd_memory.sv",
      "rtl/top/gpd_sequencer.sv",
      "rtl/top/gpd_sram.sv",
      "rtl/top/iller_gpd.sv",
      "tb/iller_gpd_tb_lane.sv",
      "tb/iller_gpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=skew_ppm",
      "+test=late_local",
      "+test=replay_stream",
      "+test=link_errors",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=prbs",
      "+test=mark_lost",
      "+test=reset_mix",
      "+test=window_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iller_gpd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iller_lane.func.sdc"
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
