// Miter of the partition against a copy with the mutated core divider. The
// proof flow turns every register on a gated clock into a lane_clk register
// enabled by its gate's enable, so one step is one lane cycle. We assume what
// the top guarantees: the first lane cycle of every divider hold either has
// scan_en high, or comes after the core domain has seen two core edges of
// its reset, and that reset then lasts until RESET_AFTER lane cycles after
// the hold ends.
module channel_miter
  import lra_pkg::*;
#(
  parameter int RESET_AFTER = 8
) (
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic core_rst_n,
  input  logic div_hold,
  input  logic scan_en,
  input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
  input  logic [LAMBDAS*PHY_WIDTH-1:0] phy_rx_data,
  input  logic [FLIT_WIDTH-1:0] tx_flit,
  input  logic tx_valid,
  input  logic [LAMBDAS-1:0] lane_request,
  input  logic retrain
);

  logic [CHANNEL_SCAN_CHAINS-1:0] original_scan_out, mutant_scan_out;
  logic [LAMBDAS*PHY_WIDTH-1:0] original_phy_tx_data, mutant_phy_tx_data;
  logic original_tx_credit, mutant_tx_credit;
  logic [FLIT_WIDTH-1:0] original_rx_flit, mutant_rx_flit;
  logic original_rx_valid, mutant_rx_valid;
  logic [LAMBDAS-1:0] original_tx_mask, mutant_tx_mask;
  logic [LAMBDAS-1:0] original_rx_mask, mutant_rx_mask;
  logic original_tx_run, mutant_tx_run;
  logic original_rx_aligned, mutant_rx_aligned;
  logic original_far_aligned, mutant_far_aligned;
  logic original_rx_error, mutant_rx_error;
  logic [$clog2(WORDS_PER_FLIT + LAMBDAS)-1:0] original_dropped_words, mutant_dropped_words;

  lra_channel original (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .core_rst_n(core_rst_n),
    .div_hold(div_hold),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(original_scan_out),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(original_phy_tx_data),
    .tx_flit(tx_flit),
    .tx_valid(tx_valid),
    .tx_credit(original_tx_credit),
    .rx_flit(original_rx_flit),
    .rx_valid(original_rx_valid),
    .lane_request(lane_request),
    .retrain(retrain),
    .tx_mask(original_tx_mask),
    .rx_mask(original_rx_mask),
    .tx_run(original_tx_run),
    .rx_aligned(original_rx_aligned),
    .far_aligned(original_far_aligned),
    .rx_error(original_rx_error),
    .dropped_words(original_dropped_words)
  );

  lra_channel_mutant mutant (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .core_rst_n(core_rst_n),
    .div_hold(div_hold),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(mutant_scan_out),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(mutant_phy_tx_data),
    .tx_flit(tx_flit),
    .tx_valid(tx_valid),
    .tx_credit(mutant_tx_credit),
    .rx_flit(mutant_rx_flit),
    .rx_valid(mutant_rx_valid),
    .lane_request(lane_request),
    .retrain(retrain),
    .tx_mask(mutant_tx_mask),
    .rx_mask(mutant_rx_mask),
    .tx_run(mutant_tx_run),
    .rx_aligned(mutant_rx_aligned),
    .far_aligned(mutant_far_aligned),
    .rx_error(mutant_rx_error),
    .dropped_words(mutant_dropped_words)
  );

  // The divider as the ports see it: its hold is div_hold one lane cycle
  // late, and a core edge ends every second lane cycle out of the hold.
  logic hold_seen = 1'b0;
  logic phase = 1'b0;
  logic core_edge;
  logic [1:0] hold_history = '0;
  logic [1:0] reset_edges = '0;
  logic [7:0] since_release = '0;
  logic reset_hold = 1'b0;
  logic first_hold_cycle;

  assign core_edge = (!hold_seen && phase) || scan_en;
  assign first_hold_cycle = hold_history == 2'b01;

  always_ff @(posedge lane_clk) begin
    hold_seen <= div_hold;
    phase <= hold_seen ? 1'b0 : !phase;
    hold_history <= {hold_history[0], div_hold};
    if (core_rst_n) begin
      reset_edges <= '0;
    end else if (core_edge && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (first_hold_cycle && !scan_en) begin
      reset_hold <= 1'b1;
      since_release <= '0;
    end else if (reset_hold && !div_hold) begin
      since_release <= since_release + 8'd1;
      if (since_release == 8'(RESET_AFTER)) begin
        reset_hold <= 1'b0;
      end
    end
  end

  always_comb begin
    if (first_hold_cycle && !scan_en) begin
      assume (reset_edges >= 2'd2);
    end
    if (reset_hold || (first_hold_cycle && !scan_en)) begin
      assume (!core_rst_n);
    end
  end

  always_comb begin
    assert ({original_scan_out, original_phy_tx_data, original_tx_credit, original_rx_flit, original_rx_valid,
             original_tx_mask, original_rx_mask, original_tx_run, original_rx_aligned, original_far_aligned,
             original_rx_error, original_dropped_words}
         == {mutant_scan_out, mutant_phy_tx_data, mutant_tx_credit, mutant_rx_flit, mutant_rx_valid,
             mutant_tx_mask, mutant_rx_mask, mutant_tx_run, mutant_rx_aligned, mutant_far_aligned,
             mutant_rx_error, mutant_dropped_words});
  end

endmodule
