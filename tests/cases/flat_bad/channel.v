// Bad case for the flat checks: a partition whose late register sits behind
// three delay buffers, and whose lane and core registers exchange data.
module bad_channel (lane_clk, scan_en, d_in, d_out);
 input lane_clk;
 input scan_en;
 input d_in;
 output d_out;

 wire late_clk_1;
 wire late_clk_2;
 wire late_clk;
 wire divider_q;
 wire core_clk;
 wire lane_q;
 wire late_q;
 wire core_q;

 HB4xp67_ASAP7_75t_L late_buffer0 (.A(lane_clk), .Y(late_clk_1));
 HB4xp67_ASAP7_75t_L late_buffer1 (.A(late_clk_1), .Y(late_clk_2));
 HB4xp67_ASAP7_75t_L late_buffer2 (.A(late_clk_2), .Y(late_clk));

 DFFHQNx1_ASAP7_75t_L \u_core_divider.count  (.CLK(lane_clk), .D(divider_q), .QN(divider_q));
 ICGx2_ASAP7_75t_L \u_core_divider.u_gate.u_icg  (.CLK(lane_clk), .ENA(divider_q), .SE(scan_en), .GCLK(core_clk));

 SDFHx1_ASAP7_75t_L lane_register (.CLK(lane_clk), .D(d_in), .SE(scan_en), .SI(d_in), .QN(lane_q));
 SDFHx1_ASAP7_75t_L late_register (.CLK(late_clk), .D(d_in), .SE(scan_en), .SI(d_in), .QN(late_q));
 SDFHx1_ASAP7_75t_L core_register (.CLK(core_clk), .D(late_q), .SE(scan_en), .SI(lane_q), .QN(core_q));
 SDFHx1_ASAP7_75t_L out_register (.CLK(core_clk), .D(core_q), .SE(scan_en), .SI(core_q), .QN(d_out));
endmodule
