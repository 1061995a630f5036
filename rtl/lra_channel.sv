// Channel partition: one fiber of eight lanes in each direction. Each lane has
// its gearboxes, marker detector and deskew ring in a column above its PHY
// pins; the TX stripe, RX collect and control sit behind them on core_clk,
// which the partition divides from lane_clk with its own divider.
module lra_channel
  import lra_pkg::*;
(
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic core_rst_n,
  input  logic div_hold,
  input  logic scan_en,
  input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
  output logic [CHANNEL_SCAN_CHAINS-1:0] scan_out,
  input  logic [LAMBDAS*PHY_WIDTH-1:0] phy_rx_data,
  output logic [LAMBDAS*PHY_WIDTH-1:0] phy_tx_data,
  input  logic [FLIT_WIDTH-1:0] tx_flit,
  input  logic tx_valid,
  output logic tx_credit,
  output logic [FLIT_WIDTH-1:0] rx_flit,
  output logic rx_valid,
  input  logic [LAMBDAS-1:0] lane_request,
  input  logic retrain,
  output logic [LAMBDAS-1:0] tx_mask,
  output logic [LAMBDAS-1:0] rx_mask,
  output logic tx_run,
  output logic rx_aligned,
  output logic far_aligned,
  output logic rx_error,
  output logic [$clog2(WORDS_PER_FLIT + LAMBDAS)-1:0] dropped_words
);

  localparam int INDEX_WIDTH = $clog2(DESKEW_DEPTH);
  localparam int FIELDS_WIDTH = 32;
  localparam int DROPPED_WIDTH = $clog2(WORDS_PER_FLIT + LAMBDAS);

  logic core_clk;

  // edge registers
  logic lane_rst_n_q;
  logic div_hold_q;
  logic core_rst_n_q;
  logic [FLIT_WIDTH-1:0] tx_flit_q;
  logic tx_valid_q;
  logic [LAMBDAS-1:0] lane_request_q;
  logic retrain_q;

  // receive lanes
  logic [WORD_WIDTH-1:0] rx_pair [LAMBDAS];
  logic [WORD_WIDTH-1:0] rx_slipped_pair [LAMBDAS];
  logic [LAMBDAS-1:0] slip;
  logic [WORD_WIDTH-1:0] entry_word [LAMBDAS];
  logic [1:0] entry_kind [LAMBDAS];
  logic [LAMBDAS-1:0] slip_toggle;
  logic [LAMBDAS-1:0] search;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [LAMBDAS*DESKEW_DEPTH-1:0] read_selects;
  logic [LAMBDAS*WORD_WIDTH-1:0] read_words;
  logic [LAMBDAS*2-1:0] read_kinds;
  logic [LAMBDAS*DESKEW_DEPTH*8-1:0] entry_sequences;
  logic [LAMBDAS*DESKEW_DEPTH*2-1:0] entry_kinds;
  logic [LAMBDAS*FIELDS_WIDTH-1:0] newest_fields;
  logic [LAMBDAS*2-1:0] newest_kinds;

  // receiver to control
  logic collect_aligned;
  logic [LAMBDAS-1:0] collect_mask;
  logic change_taken;
  logic training_taken;
  logic training_far_aligned;
  logic [LAMBDAS-1:0] far_request;
  logic collect_error;
  logic [DROPPED_WIDTH-1:0] collect_dropped;

  // control to transmitter
  logic [LAMBDAS-1:0] stripe_mask;
  logic [LAMBDAS-1:0] stripe_mask_next;
  logic send_data;
  logic send_marker;
  logic restart;
  logic [WORD_WIDTH-1:0] marker_word;
  logic [LAMBDAS-1:0] marker_lanes;
  logic [LAMBDAS*WORD_WIDTH-1:0] lane_words;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // lane domain edge registers
  always_ff @(posedge lane_clk) begin
    lane_rst_n_q <= lane_rst_n;
    div_hold_q <= div_hold;
  end

  lra_clock_divider #(
    .RATIO(2)
  ) u_core_divider (
    .clk(lane_clk),
    .hold(div_hold_q),
    .test_enable(scan_en),
    .divided_clk(core_clk),
    .count(),
    .last_phase()
  );

  // core domain edge registers
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
    tx_flit_q <= tx_flit;
    lane_request_q <= lane_request;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      tx_valid_q <= 1'b0;
      retrain_q <= 1'b0;
    end else begin
      tx_valid_q <= tx_valid;
      retrain_q <= retrain;
    end
  end

  // lane columns
  for (genvar l = 0; l < LAMBDAS; l++) begin : g_lane
    lra_rx_gearbox u_rx_gearbox (
      .lane_clk(lane_clk),
      .core_clk(core_clk),
      .core_rst_n(core_rst_n_q),
      .phy_data(phy_rx_data[l*PHY_WIDTH +: PHY_WIDTH]),
      .slip_toggle(slip_toggle[l]),
      .slip(slip[l]),
      .pair(rx_pair[l]),
      .slipped_pair(rx_slipped_pair[l])
    );

    lra_marker_detect u_marker_detect (
      .pair(rx_pair[l]),
      .slipped_pair(rx_slipped_pair[l]),
      .slip(slip[l]),
      .search(search[l]),
      .entry_word(entry_word[l]),
      .entry_kind(entry_kind[l]),
      .slip_toggle(slip_toggle[l])
    );

    lra_deskew u_deskew (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n_q),
      .write_index(write_index),
      .write_word(entry_word[l]),
      .write_kind(entry_kind[l]),
      .read_select(read_selects[l*DESKEW_DEPTH +: DESKEW_DEPTH]),
      .read_word(read_words[l*WORD_WIDTH +: WORD_WIDTH]),
      .read_kind(read_kinds[l*2 +: 2]),
      .entry_sequences(entry_sequences[l*DESKEW_DEPTH*8 +: DESKEW_DEPTH*8]),
      .entry_kinds(entry_kinds[l*DESKEW_DEPTH*2 +: DESKEW_DEPTH*2]),
      .newest_fields(newest_fields[l*FIELDS_WIDTH +: FIELDS_WIDTH]),
      .newest_kind(newest_kinds[l*2 +: 2])
    );

    lra_tx_gearbox u_tx_gearbox (
      .lane_clk(lane_clk),
      .lane_rst_n(lane_rst_n_q),
      .hold(div_hold_q),
      .word(lane_words[l*WORD_WIDTH +: WORD_WIDTH]),
      .phy_data(phy_tx_data[l*PHY_WIDTH +: PHY_WIDTH])
    );
  end

  lra_rx_collect u_rx_collect (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_q),
    .read_words(read_words),
    .read_kinds(read_kinds),
    .entry_sequences(entry_sequences),
    .entry_kinds(entry_kinds),
    .newest_fields(newest_fields),
    .newest_kinds(newest_kinds),
    .write_index(write_index),
    .read_selects(read_selects),
    .search(search),
    .flit(rx_flit),
    .flit_valid(rx_valid),
    .aligned(collect_aligned),
    .mask(collect_mask),
    .change_taken(change_taken),
    .training_taken(training_taken),
    .training_far_aligned(training_far_aligned),
    .far_request(far_request),
    .error(collect_error),
    .dropped_words(collect_dropped)
  );

  lra_channel_ctrl u_channel_ctrl (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_q),
    .lane_request(lane_request_q),
    .retrain(retrain_q),
    .rx_aligned(collect_aligned),
    .rx_mask(collect_mask),
    .change_taken(change_taken),
    .training_taken(training_taken),
    .training_far_aligned(training_far_aligned),
    .far_request(far_request),
    .rx_error(collect_error),
    .rx_dropped(collect_dropped),
    .mask(stripe_mask),
    .mask_next(stripe_mask_next),
    .send_data(send_data),
    .send_marker(send_marker),
    .restart(restart),
    .marker_word(marker_word),
    .marker_lanes(marker_lanes),
    .tx_mask_out(tx_mask),
    .rx_mask_out(rx_mask),
    .tx_run_out(tx_run),
    .rx_aligned_out(rx_aligned),
    .far_aligned_out(far_aligned),
    .rx_error_out(rx_error),
    .dropped_words_out(dropped_words)
  );

  lra_tx_stripe u_tx_stripe (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_q),
    .flit(tx_flit_q),
    .flit_valid(tx_valid_q),
    .mask(stripe_mask),
    .mask_next(stripe_mask_next),
    .send_data(send_data),
    .send_marker(send_marker),
    .restart(restart),
    .marker_word(marker_word),
    .marker_lanes(marker_lanes),
    .lane_words(lane_words),
    .credit(tx_credit)
  );

endmodule
