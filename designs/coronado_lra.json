{
  "top": "coronado_lra",
  "files": [
    "rtl/lra_pkg.sv",
    "rtl/lra_word_classify.sv",
    "rtl/lra_sync.sv",
    "rtl/lra_reset_sync.sv",
    "rtl/lra_clock_gate.sv",
    "rtl/lra_clock_divider.sv",
    "rtl/lra_rx_gearbox.sv",
    "rtl/lra_marker_detect.sv",
    "rtl/lra_deskew.sv",
    "rtl/lra_tx_gearbox.sv",
    "rtl/lra_rx_collect.sv",
    "rtl/lra_channel_ctrl.sv",
    "rtl/lra_tx_stripe.sv",
    "rtl/lra_channel.sv",
    "rtl/lra_reset_ctrl.sv",
    "rtl/lra_clock_mux.sv",
    "rtl/lra_sram_256x128.sv",
    "rtl/lra_rx_buffer.sv",
    "rtl/lra_d2d_port.sv",
    "rtl/lra_channel_port.sv",
    "rtl/lra_sequencer.sv",
    "rtl/lra_axi_regs.sv",
    "rtl/coronado_lra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coronado_lra_tb",
    "files": [
      "tb/lra_tb_phy_link.sv",
      "tb/lra_tb_photonics.sv",
      "tb/coronado_lra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=retune",
      "+test=skew",
      "+test=stalls",
      "+test=resets",
      "+test=axi",
      "+test=errors",
      "+test=lanes7",
      "+test=linkup",
      "+test=payload",
      "+test=wrap",
      "+test=phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "lra_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/coronado_lra.tcl",
    "sdc": [
      "constraints/coronado_lra.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
