// Top-side registers at one channel partition: the TX flit pipeline stage,
// the lane controls from the cfg domain and the status towards it. Events are
// summed over the two core cycles of each cfg period, so the register file,
// which samples them on its own edge, counts every core cycle once.
module lra_channel_port
  import lra_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_closing,

  // transmit pipeline
  input  logic [FLIT_WIDTH-1:0] tx_flit_in,
  input  logic tx_valid_in,
  output logic [FLIT_WIDTH-1:0] tx_flit,
  output logic tx_valid,

  // controls from the cfg domain
  input  logic [LAMBDAS-1:0] lane_request_in,
  input  logic retrain_in,
  output logic [LAMBDAS-1:0] lane_request,
  output logic retrain,

  // partition status
  input  logic [LAMBDAS-1:0] tx_mask_in,
  input  logic [LAMBDAS-1:0] rx_mask_in,
  input  logic tx_run_in,
  input  logic rx_aligned_in,
  input  logic far_aligned_in,
  input  logic rx_error_in,
  input  logic [3:0] dropped_words_in,
  input  logic flit_dropped_in,

  // status towards the cfg domain
  output logic [LAMBDAS-1:0] tx_mask,
  output logic [LAMBDAS-1:0] rx_mask,
  output logic tx_run,
  output logic rx_aligned,
  output logic far_aligned,
  output logic rx_error_seen,
  output logic [4:0] dropped_words_sum,
  output logic [1:0] dropped_flits_sum
);

  // transmit pipeline
  always_ff @(posedge core_clk) begin
    tx_flit <= tx_flit_in;
    if (!core_rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= tx_valid_in;
    end
  end

  // lane controls
  // The cfg retrain pulse spans two core cycles; only the first is passed on.
  always_ff @(posedge core_clk) begin
    lane_request <= lane_request_in;
    retrain <= retrain_in && !cfg_closing;
  end

  // level status
  always_ff @(posedge core_clk) begin
    tx_mask <= tx_mask_in;
    rx_mask <= rx_mask_in;
    tx_run <= tx_run_in;
    rx_aligned <= rx_aligned_in;
    far_aligned <= far_aligned_in;
  end

  // events per cfg period
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_error_seen <= 1'b0;
      dropped_words_sum <= '0;
      dropped_flits_sum <= '0;
    end else if (cfg_closing) begin
      rx_error_seen <= rx_error_in;
      dropped_words_sum <= {1'b0, dropped_words_in};
      dropped_flits_sum <= {1'b0, flit_dropped_in};
    end else begin
      rx_error_seen <= rx_error_seen || rx_error_in;
      dropped_words_sum <= dropped_words_sum + {1'b0, dropped_words_in};
      dropped_flits_sum <= dropped_flits_sum + {1'b0, flit_dropped_in};
    end
  end

endmodule
