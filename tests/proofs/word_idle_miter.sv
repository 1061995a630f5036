// Partition mutant 94: both copies of one lane's TX gearbox, the mutant
// taking the lane reset into word_idle in every lane cycle
module word_idle_miter
  import lra_pkg::*;
(
  input logic lane_clk,
  input logic lane_rst_n,
  input logic hold,
  input logic [WORD_WIDTH-1:0] word
);

  localparam logic [PHY_WIDTH-1:0] IDLE_HIGH = IDLE_WORD[WORD_WIDTH-1:PHY_WIDTH];

  logic [PHY_WIDTH-1:0] original_data;
  logic [PHY_WIDTH-1:0] mutant_data;
  logic started = 1'b0;

  lra_tx_gearbox u_original (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .hold(hold),
    .word(word),
    .phy_data(original_data)
  );

  lra_tx_gearbox_mutant u_mutant (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .hold(hold),
    .word(word),
    .phy_data(mutant_data)
  );

  always_ff @(posedge lane_clk) begin
    started <= 1'b1;
  end

  // The divider is held only while the core domain is in reset, where the
  // stripe sends idle lane words.
  always_comb begin
    if (hold) begin
      assume (word[WORD_WIDTH-1:PHY_WIDTH] == IDLE_HIGH);
    end
  end

  // both copies power up alike
  always_comb begin
    if (!started) begin
      assume (u_original.phase == u_mutant.phase);
      assume (u_original.high_half == u_mutant.high_half);
      assume (u_original.word_idle == u_mutant.word_idle);
      assume (original_data == mutant_data);
    end
  end

  // The outputs are equal, and the copies' word_idle may differ only where
  // it is not read next, or where the held high half is idle anyway.
  always_comb begin
    if (started) begin
      assert (original_data == mutant_data);
      assert (u_original.phase == u_mutant.phase);
      assert (u_original.high_half == u_mutant.high_half);
      assert (u_original.word_idle == u_mutant.word_idle || u_original.phase || u_original.high_half == IDLE_HIGH);
    end
  end

endmodule
