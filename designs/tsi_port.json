{
  "top": "tsi_port",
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
    "rtl/port/tx_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.2895,
      "target_ns": 2.2895
    },
    {
      "port": "tx_clk",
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
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsi_tb",
    "files": [
      "rtl/top/axi_lite_slave.sv",
      "rtl/top/bank.sv",
      "rtl/top/cfg_bridge.sv",
      "rtl/top/data_crossbar.sv",
      "rtl/top/egress_timing.sv",
      "rtl/top/request_crossbar.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/tsi_top.sv",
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
      "+test=live_start",
      "+test=transients"
    ],
    "instance": "dut.u_port0",
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/tsi_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/tsi_port.tcl",
    "sdc": [
      "constraints/tsi_port.func.sdc"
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