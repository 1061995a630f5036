// Bad case for the flat checks: a top whose own register is clocked far
// behind the partition, and whose data path to an early register is long.
module bad_top (lane_clk, scan_en, d_in, d_out);
 input lane_clk;
 input scan_en;
 input d_in;
 output d_out;

 wire channel_q;
 wire top_clk_1;
 wire top_clk_2;
 wire top_clk_3;
 wire top_clk_4;
 wire top_clk_5;
 wire top_clk_6;
 wire top_clk_7;
 wire top_clk_8;
 wire top_clk_9;
 wire top_clk_10;
 wire top_clk_11;
 wire top_clk;
 wire top_q;
 wire slow_1;
 wire slow_2;
 wire slow_3;
 wire slow_4;
 wire slow_5;
 wire slow_6;
 wire slow_7;
 wire slow;

 bad_channel u_channel0 (.lane_clk(lane_clk), .scan_en(scan_en), .d_in(d_in), .d_out(channel_q));

 HB4xp67_ASAP7_75t_L clock_buffer0 (.A(lane_clk), .Y(top_clk_1));
 HB4xp67_ASAP7_75t_L clock_buffer1 (.A(top_clk_1), .Y(top_clk_2));
 HB4xp67_ASAP7_75t_L clock_buffer2 (.A(top_clk_2), .Y(top_clk_3));
 HB4xp67_ASAP7_75t_L clock_buffer3 (.A(top_clk_3), .Y(top_clk_4));
 HB4xp67_ASAP7_75t_L clock_buffer4 (.A(top_clk_4), .Y(top_clk_5));
 HB4xp67_ASAP7_75t_L clock_buffer5 (.A(top_clk_5), .Y(top_clk_6));
 HB4xp67_ASAP7_75t_L clock_buffer6 (.A(top_clk_6), .Y(top_clk_7));
 HB4xp67_ASAP7_75t_L clock_buffer7 (.A(top_clk_7), .Y(top_clk_8));
 HB4xp67_ASAP7_75t_L clock_buffer8 (.A(top_clk_8), .Y(top_clk_9));
 HB4xp67_ASAP7_75t_L clock_buffer9 (.A(top_clk_9), .Y(top_clk_10));
 HB4xp67_ASAP7_75t_L clock_buffer10 (.A(top_clk_10), .Y(top_clk_11));
 HB4xp67_ASAP7_75t_L clock_buffer11 (.A(top_clk_11), .Y(top_clk));

 SDFHx1_ASAP7_75t_L late_register (.CLK(top_clk), .D(channel_q), .SE(scan_en), .SI(channel_q), .QN(top_q));

 HB4xp67_ASAP7_75t_L data_buffer0 (.A(top_q), .Y(slow_1));
 HB4xp67_ASAP7_75t_L data_buffer1 (.A(slow_1), .Y(slow_2));
 HB4xp67_ASAP7_75t_L data_buffer2 (.A(slow_2), .Y(slow_3));
 HB4xp67_ASAP7_75t_L data_buffer3 (.A(slow_3), .Y(slow_4));
 HB4xp67_ASAP7_75t_L data_buffer4 (.A(slow_4), .Y(slow_5));
 HB4xp67_ASAP7_75t_L data_buffer5 (.A(slow_5), .Y(slow_6));
 HB4xp67_ASAP7_75t_L data_buffer6 (.A(slow_6), .Y(slow_7));
 HB4xp67_ASAP7_75t_L data_buffer7 (.A(slow_7), .Y(slow));

 SDFHx1_ASAP7_75t_L early_register (.CLK(lane_clk), .D(slow), .SE(scan_en), .SI(slow), .QN(d_out));
endmodule
