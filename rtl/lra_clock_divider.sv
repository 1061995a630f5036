// Divides the lane clock by RATIO with a count register that enables a clock
// gate, so every divided edge is a lane edge through one gate cell. While hold
// is high the count stays at zero and no divided edge is made; the first edge
// after release ends the RATIO-th lane cycle. last_phase is high in the lane
// cycle that ends on a divided edge.
module lra_clock_divider #(
  parameter int RATIO = 2
) (
  input  logic clk,
  input  logic hold,
  input  logic test_enable,
  output logic divided_clk,
  output logic [$clog2(RATIO)-1:0] count,
  output logic last_phase
);

  localparam int COUNT_WIDTH = $clog2(RATIO);
  localparam logic [COUNT_WIDTH-1:0] LAST = COUNT_WIDTH'(RATIO - 1);

  always_ff @(posedge clk) begin
    if (hold) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  assign last_phase = !hold && (count == LAST);

  lra_clock_gate u_gate (
    .clk(clk),
    .enable(last_phase),
    .test_enable(test_enable),
    .gated_clk(divided_clk)
  );

endmodule
