// Shared sizes, lane word codes and helper functions
package lra_pkg;

  // sizes
  localparam int LAMBDAS = 8;
  localparam int CHANNELS = 4;
  localparam int PHY_WIDTH = 32;
  localparam int WORD_WIDTH = 64;
  localparam int FLIT_WIDTH = 512;
  localparam int WORDS_PER_FLIT = FLIT_WIDTH / WORD_WIDTH;
  localparam int DESKEW_DEPTH = 4;
  localparam int TX_FIFO_DEPTH = 8;
  localparam int RX_BUFFER_DEPTH = 256;
  localparam int RX_BUFFER_AW = 8;
  localparam int SRAM_WIDTH = 128;
  localparam int SRAMS_PER_CHANNEL = FLIT_WIDTH / SRAM_WIDTH;
  localparam int D2D_RX_CREDITS = 8;

  // link training
  localparam int TRAIN_INTERVAL = 16;
  localparam int TRAIN_CONFIRM = 4;
  localparam int DRAIN_IDLE_CYCLES = 3;

  // scan
  localparam int CHANNEL_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + CHANNELS * CHANNEL_SCAN_CHAINS;

  // AXI4-Lite
  localparam int AXI_ADDR_WIDTH = 12;
  localparam int AXI_DATA_WIDTH = 32;

  // lane word codes
  localparam logic [63:0] IDLE_WORD = 64'h9C3B_5A17_9C3B_5A17;
  localparam logic [63:0] SKIP_WORD = 64'h5E81_C6A3_0B7F_D249;
  localparam logic [15:0] MARKER_CODE = 16'hB47D;
  localparam logic [63:0] KEY_BASE = 64'h243F_6A88_85A3_08D3;

  // marker fields: code 63:48, request 47:40, flags 39:32, sequence 31:24, mask 23:16, check 15:0
  localparam int MARKER_FLAG_ALIGNED = 0;

  typedef enum logic [1:0] {
    WORD_DATA = 2'd0,
    WORD_IDLE = 2'd1,
    WORD_SKIP = 2'd2,
    WORD_MARKER = 2'd3
  } word_kind_t;

  // CRC-16 (polynomial 0x1021, preset 0xFFFF) over marker bits 63:16, MSB first
  function automatic logic [15:0] marker_check(input logic [47:0] body);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ body[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_marker(input logic [7:0] request, input logic [7:0] flags,
                                              input logic [7:0] sequence_number, input logic [7:0] mask);
    logic [47:0] body;
    body = {MARKER_CODE, request, flags, sequence_number, mask};
    return {body, marker_check(body)};
  endfunction

  function automatic word_kind_t classify_word(input logic [63:0] word);
    if (word == IDLE_WORD) begin
      return WORD_IDLE;
    end
    if (word == SKIP_WORD) begin
      return WORD_SKIP;
    end
    if (word[63:48] == MARKER_CODE && word[15:0] == marker_check(word[63:16])) begin
      return WORD_MARKER;
    end
    return WORD_DATA;
  endfunction

  // per-lane scrambler key: xorshift64, seeded at every marker cycle
  function automatic logic [63:0] key_seed(input int unsigned lane);
    return KEY_BASE ^ {56'd0, 8'(lane + 1)};
  endfunction

  function automatic logic [63:0] key_next(input logic [63:0] key);
    logic [63:0] x;
    x = key;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // change sequence numbers run 1..255; 0 is the training marker's
  function automatic logic [7:0] next_sequence(input logic [7:0] sequence_number);
    return (sequence_number == 8'd255) ? 8'd1 : sequence_number + 8'd1;
  endfunction

endpackage
