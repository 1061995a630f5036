// AXI4-Lite slave and register file. Every AXI input is registered first, so
// a ready rises two cycles after its valid and the access is decoded from the
// registered address, which the master holds until the handshake. A write
// needs both address and data valid, takes one cycle and answers in the next;
// a read answers in the cycle after its handshake. Hardware events win over
// a clear in the same cycle.
module lra_axi_regs
  import lra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic block_rst_n,

  // AXI4-Lite
  input  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [AXI_DATA_WIDTH-1:0] axi_wdata,
  input  logic [AXI_DATA_WIDTH/8-1:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [AXI_DATA_WIDTH-1:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  // status and events
  input  logic phase_error_event,
  input  logic [CHANNELS-1:0][LAMBDAS-1:0] tx_mask,
  input  logic [CHANNELS-1:0][LAMBDAS-1:0] rx_mask,
  input  logic [CHANNELS-1:0] tx_run,
  input  logic [CHANNELS-1:0] rx_aligned,
  input  logic [CHANNELS-1:0] far_aligned,
  input  logic [CHANNELS-1:0] rx_error_seen,
  input  logic [CHANNELS-1:0][4:0] dropped_words_sum,
  input  logic [CHANNELS-1:0][1:0] dropped_flits_sum,

  // sequencer
  input  logic seq_busy,
  input  logic [2:0] seq_step,
  input  logic [2:0] seq_lane,
  input  logic [1:0] seq_channel,
  input  logic seq_timeout_event,
  input  logic seq_refused_event,
  input  logic seq_ignored_event,
  output logic seq_start,
  output logic [LAMBDAS-1:0] seq_lanes,
  output logic [1:0] seq_command_channel,
  output logic [23:0] seq_timeout_cycles,
  output logic [15:0] seq_settle_cycles,

  // channel controls
  output logic [CHANNELS-1:0][LAMBDAS-1:0] lane_enable,
  output logic [CHANNELS-1:0] retrain
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4101;
  localparam logic [23:0] TIMEOUT_RESET = 24'd4096;
  localparam logic [15:0] SETTLE_RESET = 16'd64;

  // global register words (address bits 4:2)
  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_SCRATCH = 3'd1;
  localparam logic [2:0] WORD_STATUS = 3'd2;
  localparam logic [2:0] WORD_SEQ_COMMAND = 3'd4;
  localparam logic [2:0] WORD_SEQ_STATUS = 3'd5;
  localparam logic [2:0] WORD_SEQ_TIMEOUT = 3'd6;
  localparam logic [2:0] WORD_SEQ_SETTLE = 3'd7;

  // channel register words
  localparam logic [2:0] WORD_LANE_ENABLE = 3'd0;
  localparam logic [2:0] WORD_LINK_STATUS = 3'd1;
  localparam logic [2:0] WORD_ERROR = 3'd2;
  localparam logic [2:0] WORD_DROPPED_FLITS = 3'd3;
  localparam logic [2:0] WORD_DROPPED_WORDS = 3'd4;
  localparam logic [2:0] WORD_CONTROL = 3'd5;

  // port registers
  logic [AXI_ADDR_WIDTH-1:2] awaddr_q;
  logic awvalid_q;
  logic [AXI_DATA_WIDTH-1:0] wdata_q;
  logic [AXI_DATA_WIDTH/8-1:0] wstrb_q;
  logic wvalid_q;
  logic [AXI_ADDR_WIDTH-1:2] araddr_q;
  logic arvalid_q;

  // handshake state
  logic write_ready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;
  logic write_fire;
  logic read_fire;
  logic write_error_q;
  logic read_error_q;

  // decode
  logic write_global;
  logic write_in_channels;
  logic [2:0] write_word;
  logic [1:0] write_channel;
  logic write_mapped;
  logic [31:0] byte_mask;
  logic read_global;
  logic read_in_channels;
  logic [2:0] read_word;
  logic [1:0] read_channel;
  logic read_mapped;
  logic [31:0] read_value;

  // register contents
  logic [31:0] scratch;
  logic phase_error;
  logic [CHANNELS-1:0][1:0] error_flags;
  logic [CHANNELS-1:0][31:0] dropped_flits;
  logic [CHANNELS-1:0][31:0] dropped_words;
  logic seq_timeout_flag;
  logic seq_refused_flag;
  logic seq_ignored_flag;

  // write strobes per register
  logic write_scratch;
  logic write_status;
  logic write_seq_command;
  logic write_seq_status;
  logic write_seq_timeout;
  logic write_seq_settle;
  logic [CHANNELS-1:0] write_lane_enable;
  logic [CHANNELS-1:0] write_error;
  logic [CHANNELS-1:0] write_dropped_flits;
  logic [CHANNELS-1:0] write_dropped_words;
  logic [CHANNELS-1:0] write_control;

  // port registers
  // Every register is word aligned, so the two low address bits are ignored.
  always_ff @(posedge clk) begin
    awaddr_q <= axi_awaddr[AXI_ADDR_WIDTH-1:2];
    wdata_q <= axi_wdata;
    wstrb_q <= axi_wstrb;
    araddr_q <= axi_araddr[AXI_ADDR_WIDTH-1:2];
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= axi_awvalid;
      wvalid_q <= axi_wvalid;
      arvalid_q <= axi_arvalid;
    end
  end

  // handshakes
  // A ready is never raised while a response is pending, which also keeps a
  // valid registered in the handshake cycle from being taken twice.
  assign write_fire = write_ready_q && axi_awvalid && axi_wvalid;
  assign read_fire = arready_q && axi_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      write_ready_q <= awvalid_q && wvalid_q && !write_ready_q && !bvalid_q;
      bvalid_q <= write_fire || (bvalid_q && !axi_bready);
      arready_q <= arvalid_q && !arready_q && !rvalid_q;
      rvalid_q <= read_fire || (rvalid_q && !axi_rready);
    end
  end

  assign axi_awready = write_ready_q && rst_n;
  assign axi_wready = write_ready_q && rst_n;
  assign axi_bvalid = bvalid_q && rst_n;
  assign axi_arready = arready_q && rst_n;
  assign axi_rvalid = rvalid_q && rst_n;

  // write decode
  assign write_global = awaddr_q[11:5] == 7'h00;
  assign write_in_channels = awaddr_q[11:7] == 5'b00010;
  assign write_word = awaddr_q[4:2];
  assign write_channel = awaddr_q[6:5];
  assign byte_mask = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};

  always_comb begin
    write_mapped = 1'b0;
    if (write_global) begin
      write_mapped = write_word != 3'd3;
    end
    if (write_in_channels) begin
      write_mapped = write_word <= WORD_CONTROL;
    end
  end

  assign write_scratch = write_fire && write_global && write_word == WORD_SCRATCH;
  assign write_status = write_fire && write_global && write_word == WORD_STATUS;
  assign write_seq_command = write_fire && write_global && write_word == WORD_SEQ_COMMAND;
  assign write_seq_status = write_fire && write_global && write_word == WORD_SEQ_STATUS;
  assign write_seq_timeout = write_fire && write_global && write_word == WORD_SEQ_TIMEOUT;
  assign write_seq_settle = write_fire && write_global && write_word == WORD_SEQ_SETTLE;

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      write_lane_enable[index] = write_fire && write_in_channels && write_channel == 2'(index)
                                 && write_word == WORD_LANE_ENABLE;
      write_error[index] = write_fire && write_in_channels && write_channel == 2'(index)
                           && write_word == WORD_ERROR;
      write_dropped_flits[index] = write_fire && write_in_channels && write_channel == 2'(index)
                                   && write_word == WORD_DROPPED_FLITS;
      write_dropped_words[index] = write_fire && write_in_channels && write_channel == 2'(index)
                                   && write_word == WORD_DROPPED_WORDS;
      write_control[index] = write_fire && write_in_channels && write_channel == 2'(index)
                             && write_word == WORD_CONTROL;
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error_q <= 1'b0;
    end else if (write_fire) begin
      write_error_q <= !write_mapped;
    end
  end

  assign axi_bresp = write_error_q ? RESP_SLVERR : RESP_OKAY;

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      phase_error <= 1'b0;
      seq_lanes <= '0;
      seq_command_channel <= '0;
      seq_start <= 1'b0;
      seq_timeout_cycles <= TIMEOUT_RESET;
      seq_settle_cycles <= SETTLE_RESET;
      seq_timeout_flag <= 1'b0;
      seq_refused_flag <= 1'b0;
      seq_ignored_flag <= 1'b0;
    end else begin
      if (write_scratch) begin
        scratch <= (scratch & ~byte_mask) | (wdata_q & byte_mask);
      end

      phase_error <= phase_error_event || (phase_error && !(write_status && wstrb_q[0] && wdata_q[0]));

      if (write_seq_command && wstrb_q[0]) begin
        seq_lanes <= wdata_q[7:0];
      end
      if (write_seq_command && wstrb_q[1]) begin
        seq_command_channel <= wdata_q[9:8];
      end
      seq_start <= write_seq_command && wstrb_q[3] && wdata_q[31];

      if (write_seq_timeout) begin
        seq_timeout_cycles <= (seq_timeout_cycles & ~byte_mask[23:0]) | (wdata_q[23:0] & byte_mask[23:0]);
      end
      if (write_seq_settle) begin
        seq_settle_cycles <= (seq_settle_cycles & ~byte_mask[15:0]) | (wdata_q[15:0] & byte_mask[15:0]);
      end

      seq_timeout_flag <= seq_timeout_event || (seq_timeout_flag && !(write_seq_status && wstrb_q[2] && wdata_q[16]));
      seq_refused_flag <= seq_refused_event || (seq_refused_flag && !(write_seq_status && wstrb_q[2] && wdata_q[17]));
      seq_ignored_flag <= seq_ignored_event || (seq_ignored_flag && !(write_seq_status && wstrb_q[2] && wdata_q[18]));
    end
  end

  // lane enables
  // Only the block reset sets them, so a lane that software has taken out
  // (a dark wavelength) stays out through cfg_rst_n.
  always_ff @(posedge clk) begin
    for (int index = 0; index < CHANNELS; index++) begin
      if (!block_rst_n) begin
        lane_enable[index] <= '1;
      end else if (write_lane_enable[index] && wstrb_q[0]) begin
        lane_enable[index] <= wdata_q[7:0];
      end
    end
  end

  // channel registers
  // A write to a drop counter clears it whatever the strobes; the count of
  // the same cycle is kept, so an increment is never lost.
  always_ff @(posedge clk) begin
    for (int index = 0; index < CHANNELS; index++) begin
      if (!rst_n) begin
        error_flags[index] <= '0;
        dropped_flits[index] <= '0;
        dropped_words[index] <= '0;
        retrain[index] <= 1'b0;
      end else begin
        error_flags[index][0] <= rx_error_seen[index]
                                 || (error_flags[index][0] && !(write_error[index] && wstrb_q[0] && wdata_q[0]));
        error_flags[index][1] <= dropped_flits_sum[index] != '0
                                 || (error_flags[index][1] && !(write_error[index] && wstrb_q[0] && wdata_q[1]));

        if (write_dropped_flits[index]) begin
          dropped_flits[index] <= {30'd0, dropped_flits_sum[index]};
        end else begin
          dropped_flits[index] <= saturating_add(dropped_flits[index], {30'd0, dropped_flits_sum[index]});
        end

        if (write_dropped_words[index]) begin
          dropped_words[index] <= {27'd0, dropped_words_sum[index]};
        end else begin
          dropped_words[index] <= saturating_add(dropped_words[index], {27'd0, dropped_words_sum[index]});
        end

        retrain[index] <= write_control[index] && wstrb_q[0] && wdata_q[0];
      end
    end
  end

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [31:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // read decode
  assign read_global = araddr_q[11:5] == 7'h00;
  assign read_in_channels = araddr_q[11:7] == 5'b00010;
  assign read_word = araddr_q[4:2];
  assign read_channel = araddr_q[6:5];

  always_comb begin
    read_mapped = 1'b0;
    read_value = '0;
    if (read_global) begin
      read_mapped = 1'b1;
      case (read_word)
        WORD_ID: read_value = ID_VALUE;
        WORD_SCRATCH: read_value = scratch;
        WORD_STATUS: read_value = {31'd0, phase_error};
        WORD_SEQ_COMMAND: read_value = {22'd0, seq_command_channel, seq_lanes};
        WORD_SEQ_STATUS: read_value = {13'd0, seq_ignored_flag, seq_refused_flag, seq_timeout_flag,
                                       6'd0, seq_channel, 1'b0, seq_lane, seq_step, seq_busy};
        WORD_SEQ_TIMEOUT: read_value = {8'd0, seq_timeout_cycles};
        WORD_SEQ_SETTLE: read_value = {16'd0, seq_settle_cycles};
        default: read_mapped = 1'b0;
      endcase
    end
    if (read_in_channels) begin
      read_mapped = 1'b1;
      case (read_word)
        WORD_LANE_ENABLE: read_value = {24'd0, lane_enable[read_channel]};
        WORD_LINK_STATUS: read_value = {13'd0, far_aligned[read_channel], rx_aligned[read_channel],
                                        tx_run[read_channel], rx_mask[read_channel], tx_mask[read_channel]};
        WORD_ERROR: read_value = {30'd0, error_flags[read_channel]};
        WORD_DROPPED_FLITS: read_value = dropped_flits[read_channel];
        WORD_DROPPED_WORDS: read_value = dropped_words[read_channel];
        WORD_CONTROL: read_value = '0;
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (read_fire) begin
      axi_rdata <= read_value;
    end
    if (!rst_n) begin
      read_error_q <= 1'b0;
    end else if (read_fire) begin
      read_error_q <= !read_mapped;
    end
  end

  assign axi_rresp = read_error_q ? RESP_SLVERR : RESP_OKAY;

endmodule
