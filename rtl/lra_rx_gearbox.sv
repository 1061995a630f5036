// RX gearbox of one lane: PHY input register and two PHY words per core word.
// Without slip the core word is the pair of this core cycle; with slip it is
// the second word of the previous cycle and the first of this one. Both
// pairings go out, because a searching lane looks for markers in each.
module lra_rx_gearbox
  import lra_pkg::*;
(
  input  logic lane_clk,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [PHY_WIDTH-1:0] phy_data,
  input  logic slip_toggle,
  output logic slip,
  output logic [WORD_WIDTH-1:0] pair,
  output logic [WORD_WIDTH-1:0] slipped_pair
);

  logic [PHY_WIDTH-1:0] phy_word;
  logic [PHY_WIDTH-1:0] previous_word;
  logic [PHY_WIDTH-1:0] previous_high;

  // lane domain
  always_ff @(posedge lane_clk) begin
    phy_word <= phy_data;
    previous_word <= phy_word;
  end

  // core domain
  always_ff @(posedge core_clk) begin
    pair <= {phy_word, previous_word};
    previous_high <= pair[WORD_WIDTH-1:PHY_WIDTH];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slip <= 1'b0;
    end else if (slip_toggle) begin
      slip <= !slip;
    end
  end

  assign slipped_pair = {pair[PHY_WIDTH-1:0], previous_high};

endmodule
