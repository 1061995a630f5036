// TX gearbox of one lane: the low half of the core word leaves in the first
// lane cycle of the next core cycle and the high half in the second.
module lra_tx_gearbox
  import lra_pkg::*;
(
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic hold,
  input  logic [WORD_WIDTH-1:0] word,
  output logic [PHY_WIDTH-1:0] phy_data
);

  logic phase;
  logic [PHY_WIDTH-1:0] high_half;
  logic word_idle;

  // Local copy of the divider count, high in the lane cycle that ends on a
  // core edge. It follows the same hold and so stays equal to the divider.
  always_ff @(posedge lane_clk) begin
    if (hold) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  always_ff @(posedge lane_clk) begin
    high_half <= word[WORD_WIDTH-1:PHY_WIDTH];
  end

  // The reset is sampled once a word, with its low half, so a reset that
  // falls or rises between the halves never sends half a data word and half
  // an idle word, which a far receiver would take as data.
  always_ff @(posedge lane_clk) begin
    if (phase) begin
      word_idle <= !lane_rst_n;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (phase) begin
      phy_data <= lane_rst_n ? word[PHY_WIDTH-1:0] : IDLE_WORD[PHY_WIDTH-1:0];
    end else begin
      phy_data <= word_idle ? IDLE_WORD[WORD_WIDTH-1:PHY_WIDTH] : high_half;
    end
  end

endmodule
