// Simulation model of the kit's fakeram_256x128 with a plain write: every
// enabled access puts the old word on rd_out, and a write then replaces the
// word. The kit's own model ORs a write into the old word.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
