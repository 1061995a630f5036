// In-flight buffer of one channel: 256 flits in four 256x128 SRAMs, one flit
// per address, and the RX credits towards the D2D adapter. The SRAMs run on
// lane_clk and make two accesses per core cycle: the read on the lane edge in
// the middle of the cycle and the write on the lane edge that ends it, so a
// slot read in a cycle can be refilled at its end. A flit that finds the
// buffer full after the read is dropped and reported.
module lra_rx_buffer
  import lra_pkg::*;
(
  input  logic lane_clk,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic write_phase_next,

  // flits from the partition's output register
  input  logic [FLIT_WIDTH-1:0] rx_flit,
  input  logic rx_valid,

  // towards the D2D output register
  input  logic credit_return,
  output logic [FLIT_WIDTH-1:0] read_data,
  output logic read_active,

  output logic flit_dropped
);

  localparam int CREDIT_WIDTH = $clog2(D2D_RX_CREDITS + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDITS_AT_READY = CREDIT_WIDTH'(D2D_RX_CREDITS);

  logic [RX_BUFFER_AW-1:0] write_pointer;
  logic [RX_BUFFER_AW-1:0] read_pointer;
  logic [RX_BUFFER_AW:0] occupancy;
  logic [RX_BUFFER_AW:0] after_read;
  logic full_after_read;
  logic flit_written;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_available;
  logic read_next;
  logic sram_enable;
  logic [RX_BUFFER_AW-1:0] sram_address;
  logic write_phase;

  // occupancy after this cycle's read
  assign after_read = occupancy - {{RX_BUFFER_AW{1'b0}}, read_active};
  assign full_after_read = after_read == (RX_BUFFER_AW + 1)'(RX_BUFFER_DEPTH);
  assign flit_written = rx_valid && !full_after_read;
  assign flit_dropped = rx_valid && full_after_read;

  // A credit that comes back in the cycle of a read counts at once.
  assign credits_available = credits + {{(CREDIT_WIDTH - 1){1'b0}}, credit_return};

  // next cycle's read
  assign read_next = (after_read != '0 || rx_valid) && credits_available != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      read_active <= 1'b0;
      credits <= CREDITS_AT_READY;
    end else begin
      write_pointer <= write_pointer + {{(RX_BUFFER_AW - 1){1'b0}}, flit_written};
      read_pointer <= read_pointer + {{(RX_BUFFER_AW - 1){1'b0}}, read_active};
      occupancy <= after_read + {{RX_BUFFER_AW{1'b0}}, flit_written};
      read_active <= read_next;
      credits <= credits_available - {{(CREDIT_WIDTH - 1){1'b0}}, read_next};
    end
  end

  // SRAM access slots
  // A local copy of the core divider's phase, one lane register per buffer,
  // keeps the slot select off a net that spans all four buffers.
  always_ff @(posedge lane_clk) begin
    write_phase <= write_phase_next;
  end

  // The read address and enable come straight from core registers and have
  // one lane period to the middle edge; the write has the whole core cycle.
  assign sram_enable = write_phase ? flit_written : read_active;
  assign sram_address = write_phase ? write_pointer : read_pointer;

  lra_sram_256x128 u_sram0 (
    .clk(lane_clk),
    .chip_enable(sram_enable),
    .write_enable(write_phase),
    .address(sram_address),
    .write_data(rx_flit[SRAM_WIDTH*0 +: SRAM_WIDTH]),
    .read_data(read_data[SRAM_WIDTH*0 +: SRAM_WIDTH])
  );

  lra_sram_256x128 u_sram1 (
    .clk(lane_clk),
    .chip_enable(sram_enable),
    .write_enable(write_phase),
    .address(sram_address),
    .write_data(rx_flit[SRAM_WIDTH*1 +: SRAM_WIDTH]),
    .read_data(read_data[SRAM_WIDTH*1 +: SRAM_WIDTH])
  );

  lra_sram_256x128 u_sram2 (
    .clk(lane_clk),
    .chip_enable(sram_enable),
    .write_enable(write_phase),
    .address(sram_address),
    .write_data(rx_flit[SRAM_WIDTH*2 +: SRAM_WIDTH]),
    .read_data(read_data[SRAM_WIDTH*2 +: SRAM_WIDTH])
  );

  lra_sram_256x128 u_sram3 (
    .clk(lane_clk),
    .chip_enable(sram_enable),
    .write_enable(write_phase),
    .address(sram_address),
    .write_data(rx_flit[SRAM_WIDTH*3 +: SRAM_WIDTH]),
    .read_data(read_data[SRAM_WIDTH*3 +: SRAM_WIDTH])
  );

endmodule
