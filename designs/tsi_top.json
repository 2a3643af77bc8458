{
  "top": "tsi_top",
  "files": [
    "rtl/tsi_pkg.sv",
    "rtl/common/tsi_clock_gate.sv",
    "rtl/common/tsi_clock_mux.sv",
    "rtl/common/tsi_ram_128x64.sv",
    "rtl/common/tsi_ram_64x64.sv",
    "rtl/common/tsi_reset_sync.sv",
    "rtl/common/tsi_sync.sv",
    "rtl/port/bank_writer.sv",
    "rtl/port/demapper.sv",
    "rtl/port/descrambler.sv",
    "rtl/port/deskew.sv",
    "rtl/port/egress.sv",
    "rtl/port/egress_calendar.sv",
    "rtl/port/egress_framer.sv",
    "rtl/port/ingress.sv",
    "rtl/port/ingress_calendar.sv",
    "rtl/port/ingress_framer.sv",
    "rtl/port/lane_align.sv",
    "rtl/port/lane_distributor.sv",
    "rtl/port/lane_rx_buffer.sv",
    "rtl/port/lane_tx_buffer.sv",
    "rtl/port/mapper.sv",
    "rtl/port/port_regs.sv",
    "rtl/port/rx_path.sv",
    "rtl/port/scrambler.sv",
    "rtl/port/tsi_port.sv",
    "rtl/port/tx_path.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/bank.sv",
    "rtl/top/cfg_bridge.sv",
    "rtl/top/data_crossbar.sv",
    "rtl/top/egress_timing.sv",
    "rtl/top/request_crossbar.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/tsi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p0_rx0_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p0_rx1_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p0_rx2_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p0_rx3_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p1_rx0_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p1_rx1_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p1_rx2_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p1_rx3_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p2_rx0_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p2_rx1_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p2_rx2_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p2_rx3_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p3_rx0_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p3_rx1_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p3_rx2_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p3_rx3_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p4_rx0_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p4_rx1_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p4_rx2_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p4_rx3_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p4_tx_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p5_rx0_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p5_rx1_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p5_rx2_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p5_rx3_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p5_tx_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p6_rx0_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p6_rx1_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p6_rx2_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p6_rx3_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p6_tx_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p7_rx0_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p7_rx1_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p7_rx2_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p7_rx3_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "p7_tx_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsi_tb",
    "files": [
      "tb/tsi_tb_pkg.sv",
      "tb/tsi_tb_clocks.sv",
      "tb/tsi_tb_source.sv",
      "tb/tsi_tb_sink.sv",
      "tb/tsi_tb_axi.sv",
      "tb/tsi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=resets_together",
      "+test=page_switch",
      "+test=conflict",
      "+test=capacity",
      "+test=recurrence",
      "+test=errors",
      "+test=txrate",
      "+test=axi",
         "+test=interface_live_start",
      "+test=transients"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/tsi_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "tsi_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/tsi_top.tcl",
    "sdc": [
      "constraints/tsi_top.func.sdc"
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