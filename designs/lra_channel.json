{
  "top": "lra_channel",
  "files": [
    "rtl/lra_pkg.sv",
    "rtl/lra_word_classify.sv",
    "rtl/lra_clock_gate.sv",
    "rtl/lra_clock_divider.sv",
    "rtl/lra_rx_gearbox.sv",
    "rtl/lra_marker_detect.sv",
    "rtl/lra_deskew.sv",
    "rtl/lra_tx_gearbox.sv",
    "rtl/lra_rx_collect.sv",
    "rtl/lra_channel_ctrl.sv",
    "rtl/lra_tx_stripe.sv",
    "rtl/lra_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lane_clk", "period_ns": 0.888889, "target_ns": 0.888889}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "core_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "coronado_lra_tb",
    "files": [
      "rtl/lra_sync.sv",
      "rtl/lra_reset_sync.sv",
      "rtl/lra_reset_ctrl.sv",
      "rtl/lra_clock_mux.sv",
      "rtl/lra_sram_256x128.sv",
      "rtl/lra_rx_buffer.sv",
      "rtl/lra_d2d_port.sv",
      "rtl/lra_channel_port.sv",
      "rtl/lra_sequencer.sv",
      "rtl/lra_axi_regs.sv",
      "rtl/coronado_lra.sv",
      "tb/lra_tb_phy_link.sv",
      "tb/lra_tb_photonics.sv",
      "tb/coronado_lra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/settings/lra_channel.tcl", "sdc": ["constraints/lra_channel.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
