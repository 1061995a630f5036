// Three-flop partition whose placed outline and pins break the floorplan targets
module lra_channel(lane_clk, scan_in, scan_out, phy_rx_data, tx_flit);
  input lane_clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [0:0] phy_rx_data;
  input [0:0] tx_flit;
  wire q0;
  wire q1;
  wire q2;
  DFFHQNx1_ASAP7_75t_L \lane_word[0]  (.CLK(lane_clk), .D(phy_rx_data[0]), .QN(q0));
  DFFHQNx1_ASAP7_75t_L \lane_word[1]  (.CLK(lane_clk), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \u_core_divider.count  (.CLK(lane_clk), .D(tx_flit[0]), .QN(q2));
endmodule
