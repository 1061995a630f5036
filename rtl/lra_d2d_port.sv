// North edge registers of one channel towards the D2D adapter
module lra_d2d_port
  import lra_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic partition_rst_n,

  // die-side pins
  input  logic [FLIT_WIDTH-1:0] d2d_tx_flit,
  input  logic d2d_tx_valid,
  output logic d2d_tx_credit,
  output logic [FLIT_WIDTH-1:0] d2d_rx_flit,
  output logic d2d_rx_valid,
  input  logic d2d_rx_credit,
  output logic d2d_ready,

  // transmit side
  output logic [FLIT_WIDTH-1:0] tx_flit,
  output logic tx_valid,
  input  logic tx_credit,

  // receive side
  input  logic [FLIT_WIDTH-1:0] read_data,
  input  logic read_active,
  output logic rx_credit
);

  logic tx_credit_q;
  logic rx_valid_q;
  logic ready_q;

  // flit registers
  always_ff @(posedge core_clk) begin
    tx_flit <= d2d_tx_flit;
    if (read_active) begin
      d2d_rx_flit <= read_data;
    end
  end

  // valid, credit and ready registers
  // Ready rises one cycle after the partition's own core reset is released,
  // together with the reset credit counts on both sides. A flit or a credit
  // offered while d2d_ready is low is not taken.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_valid <= 1'b0;
      tx_credit_q <= 1'b0;
      rx_valid_q <= 1'b0;
      rx_credit <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      tx_valid <= d2d_tx_valid && ready_q;
      tx_credit_q <= tx_credit;
      rx_valid_q <= read_active;
      rx_credit <= d2d_rx_credit && ready_q;
      ready_q <= partition_rst_n;
    end
  end

  // Grants are cut by the asynchronously asserted reset after their
  // registers, because the core clock can stop before they are cleared.
  assign d2d_tx_credit = tx_credit_q && core_rst_n;
  assign d2d_rx_valid = rx_valid_q && core_rst_n;
  assign d2d_ready = ready_q && core_rst_n;

endmodule
