// Far end of the PHY: per-lane delay, loopback or cross-link, retune, dead lanes, marker corruption and replay
module lra_tb_phy_link
  import lra_pkg::*;
#(
  parameter int LANES = CHANNELS * LAMBDAS
) (
  input  logic lane_clk,
  input  logic low_half,
  input  logic cross_link,
  input  logic [4*LANES-1:0] delay,
  input  logic [LANES-1:0] retuning,
  input  logic [CHANNELS-1:0] hold_rx,
  input  logic [LANES-1:0] noise,
  input  logic [LANES-1:0] zero,
  input  logic [LANES-1:0] cut_arm,
  input  logic [7:0] cut_training_mask,
  input  logic [CHANNELS-1:0] replay,
  input  int replay_shift,
  output logic [LANES-1:0] cut_done,
  input  logic [LANES*PHY_WIDTH-1:0] phy_tx_data,
  output logic [LANES*PHY_WIDTH-1:0] phy_rx_data
);

  localparam int HISTORY = 16;
  localparam int LOOP = 32;
  localparam logic [31:0] DARK_WORD = 32'h0F1E_2D3C;

  logic [PHY_WIDTH-1:0] history [LANES][HISTORY];
  logic [PHY_WIDTH-1:0] low_word [LANES];
  logic [PHY_WIDTH-1:0] loop [LANES][LOOP];
  int unsigned step;

  initial begin
    step = 0;
    cut_done = '0;
    phy_rx_data = '0;
    for (int i = 0; i < LANES; i++) begin
      low_word[i] = '0;
      for (int j = 0; j < HISTORY; j++) begin
        history[i][j] = '0;
      end
      for (int j = 0; j < LOOP; j++) begin
        loop[i][j] = '0;
      end
    end
  end

  always @(negedge lane_clk) begin
    // capture the transmitted words
    for (int i = 0; i < LANES; i++) begin
      logic [PHY_WIDTH-1:0] word;
      logic [63:0] pair;
      word = phy_tx_data[PHY_WIDTH*i +: PHY_WIDTH];
      if (!cut_arm[i]) begin
        cut_done[i] = 1'b0;
      end
      if (low_half) begin
        low_word[i] = word;
      end else if (cut_arm[i] && !cut_done[i]) begin
        // Break the code field of the next change marker on this lane, or of
        // the next training marker for cut_training_mask. A training marker
        // never carries an empty mask, so the default of zero cuts none.
        pair = {word, low_word[i]};
        if (classify_word(pair) == WORD_MARKER && (pair[31:24] != 8'd0 || pair[23:16] == cut_training_mask)) begin
          word = word ^ 32'h0100_0000;
          cut_done[i] = 1'b1;
        end
      end
      history[i][step % HISTORY] = word;
    end

    // deliver after each lane's delay
    for (int receiver = 0; receiver < CHANNELS; receiver++) begin
      int source;
      source = cross_link ? (receiver ^ 1) : receiver;
      for (int lane = 0; lane < LAMBDAS; lane++) begin
        int rx_index;
        int tx_index;
        int lag;
        logic [PHY_WIDTH-1:0] word;
        rx_index = receiver * LAMBDAS + lane;
        tx_index = source * LAMBDAS + lane;
        lag = int'(delay[4*rx_index +: 4]);
        word = history[tx_index][(step + HISTORY - lag) % HISTORY];
        if (hold_rx[receiver]) begin
          word = DARK_WORD;
        end else if (retuning[rx_index] || retuning[tx_index] || noise[rx_index]) begin
          word = $urandom;
        end else if (zero[rx_index]) begin
          word = '0;
        end
        // A replaying receiver gets the last training interval it saw again
        // and again, as from a far end that keeps training through our reset.
        if (replay[receiver]) begin
          word = loop[rx_index][(step + replay_shift) % LOOP];
        end else begin
          loop[rx_index][step % LOOP] = word;
        end
        phy_rx_data[PHY_WIDTH*rx_index +: PHY_WIDTH] = word;
      end
    end

    step++;
  end

endmodule
