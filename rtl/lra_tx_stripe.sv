// TX flit FIFO and compaction crossbar. Flits wait in a shift FIFO, and a
// 16-word window over its oldest flits is rotated by the word count and placed
// on the active lanes from the lowest lane up, each word scrambled with its
// lane key. A scrambled word that would read as a code goes out as a skip word
// with idle above it and is sent again in the next cycle, so the word count
// advances by the words really sent, in the same cycle.
module lra_tx_stripe
  import lra_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [FLIT_WIDTH-1:0] flit,
  input  logic flit_valid,
  input  logic [LAMBDAS-1:0] mask,
  input  logic [LAMBDAS-1:0] mask_next,
  input  logic send_data,
  input  logic send_marker,
  input  logic restart,
  input  logic [WORD_WIDTH-1:0] marker_word,
  input  logic [LAMBDAS-1:0] marker_lanes,
  output logic [LAMBDAS*WORD_WIDTH-1:0] lane_words,
  output logic credit
);

  localparam int SLOT_WIDTH = $clog2(WORDS_PER_FLIT);
  localparam int POSITION_WIDTH = SLOT_WIDTH + 1;
  localparam int RANK_WIDTH = $clog2(LAMBDAS);
  localparam int LEVEL_WIDTH = $clog2(TX_FIFO_DEPTH + 1);
  localparam int WINDOW_WORDS = 2 * WORDS_PER_FLIT;

  logic [FLIT_WIDTH-1:0] entries [TX_FIFO_DEPTH];
  logic [LEVEL_WIDTH-1:0] level;
  logic [SLOT_WIDTH-1:0] word_count;
  logic [WORDS_PER_FLIT-1:0] word_select;
  logic consumed;
  logic [WORD_WIDTH-1:0] keys [LAMBDAS];

  logic [WORD_WIDTH-1:0] window [WINDOW_WORDS];
  logic [WORD_WIDTH-1:0] rotated [LAMBDAS];
  logic [LAMBDAS-1:0] rotated_valid;
  logic [LAMBDAS-1:0] rank_select [LAMBDAS];
  logic [POSITION_WIDTH-1:0] lane_position [LAMBDAS];
  logic [WORD_WIDTH-1:0] lane_data [LAMBDAS];
  logic [LAMBDAS-1:0] lane_valid;
  logic [WORD_WIDTH-1:0] scrambled [LAMBDAS];
  word_kind_t scrambled_kind [LAMBDAS];
  logic [LAMBDAS-1:0] collision;
  logic [LAMBDAS-1:0] first_collision;
  logic [LAMBDAS-1:0] sent;
  logic [LAMBDAS-1:0] advance;
  logic any_collision;
  logic [POSITION_WIDTH-1:0] valid_count;
  logic [POSITION_WIDTH-1:0] collision_position;
  logic [POSITION_WIDTH-1:0] end_position;
  logic complete;

  // A flit that was finished in the last cycle still holds the head entry and
  // leaves the FIFO now. The pop is a register, so the late end of the skip
  // rule drives one flop and not the shift of every entry.
  always_comb begin
    for (int w = 0; w < WINDOW_WORDS; w++) begin
      if (consumed) begin
        window[w] = entries[w / WORDS_PER_FLIT + 1][(w % WORDS_PER_FLIT)*WORD_WIDTH +: WORD_WIDTH];
      end else begin
        window[w] = entries[w / WORDS_PER_FLIT][(w % WORDS_PER_FLIT)*WORD_WIDTH +: WORD_WIDTH];
      end
    end
  end

  // rotate by the word count
  always_comb begin
    for (int i = 0; i < LAMBDAS; i++) begin
      rotated[i] = '0;
      for (int c = 0; c < WORDS_PER_FLIT; c++) begin
        if (word_select[c]) begin
          rotated[i] = rotated[i] | window[i + c];
        end
      end
      if (int'(word_count) + i < WORDS_PER_FLIT) begin
        rotated_valid[i] = level > LEVEL_WIDTH'(consumed);
      end else begin
        rotated_valid[i] = level > LEVEL_WIDTH'(consumed) + LEVEL_WIDTH'(1);
      end
    end
  end

  // Rank of every lane among the active lanes, as a one-hot select that is
  // registered together with the mask.
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LAMBDAS; l++) begin
      if (!core_rst_n) begin
        rank_select[l] <= LAMBDAS'(1);
      end else begin
        rank_select[l] <= LAMBDAS'(1) << lane_rank(mask_next, l);
      end
    end
  end

  function automatic logic [RANK_WIDTH-1:0] lane_rank(input logic [LAMBDAS-1:0] lanes, input int lane);
    logic [RANK_WIDTH-1:0] count;
    count = '0;
    for (int k = 0; k < lane; k++) begin
      count = count + RANK_WIDTH'(lanes[k]);
    end
    return count;
  endfunction

  // compaction onto the active lanes
  always_comb begin
    for (int l = 0; l < LAMBDAS; l++) begin
      lane_position[l] = {1'b0, word_count} + POSITION_WIDTH'(lane_rank(mask, l));
      lane_data[l] = '0;
      lane_valid[l] = 1'b0;
      for (int r = 0; r <= l; r++) begin
        if (rank_select[l][r]) begin
          lane_data[l] = lane_data[l] | rotated[r];
          lane_valid[l] = mask[l] && rotated_valid[r];
        end
      end
    end
  end

  // scramble and apply the skip rule
  for (genvar l = 0; l < LAMBDAS; l++) begin : g_classify
    assign scrambled[l] = lane_data[l] ^ keys[l];

    lra_word_classify u_word_classify (
      .word(scrambled[l]),
      .kind(scrambled_kind[l])
    );
  end

  always_comb begin
    any_collision = 1'b0;
    for (int l = 0; l < LAMBDAS; l++) begin
      collision[l] = lane_valid[l] && scrambled_kind[l] != WORD_DATA;
      first_collision[l] = collision[l] && !any_collision;
      sent[l] = lane_valid[l] && !collision[l] && !any_collision;
      any_collision = any_collision || collision[l];
    end
    advance = send_data ? (sent | first_collision) : '0;
  end

  // words taken from the window this cycle
  always_comb begin
    valid_count = '0;
    collision_position = '0;
    for (int l = 0; l < LAMBDAS; l++) begin
      valid_count = valid_count + POSITION_WIDTH'(lane_valid[l]);
      if (first_collision[l]) begin
        collision_position = collision_position | lane_position[l];
      end
    end
    if (any_collision) begin
      end_position = collision_position;
    end else begin
      end_position = {1'b0, word_count} + valid_count;
    end
    complete = send_data && end_position[SLOT_WIDTH];
  end

  // lane word register
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LAMBDAS; l++) begin
      if (!core_rst_n) begin
        lane_words[l*WORD_WIDTH +: WORD_WIDTH] <= IDLE_WORD;
      end else if (send_marker && marker_lanes[l]) begin
        lane_words[l*WORD_WIDTH +: WORD_WIDTH] <= marker_word;
      end else if (send_data && sent[l]) begin
        lane_words[l*WORD_WIDTH +: WORD_WIDTH] <= scrambled[l];
      end else if (send_data && first_collision[l]) begin
        lane_words[l*WORD_WIDTH +: WORD_WIDTH] <= SKIP_WORD;
      end else begin
        lane_words[l*WORD_WIDTH +: WORD_WIDTH] <= IDLE_WORD;
      end
    end
  end

  // lane keys
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LAMBDAS; l++) begin
      if (send_marker) begin
        keys[l] <= key_seed(l);
      end else if (advance[l]) begin
        keys[l] <= key_next(keys[l]);
      end
    end
  end

  // word count, FIFO level and credit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_count <= '0;
      word_select <= WORDS_PER_FLIT'(1);
      consumed <= 1'b0;
      level <= '0;
      credit <= 1'b0;
    end else begin
      if (restart) begin
        word_count <= '0;
        word_select <= WORDS_PER_FLIT'(1);
      end else if (send_data) begin
        word_count <= end_position[SLOT_WIDTH-1:0];
        word_select <= WORDS_PER_FLIT'(1) << end_position[SLOT_WIDTH-1:0];
      end
      consumed <= complete;
      level <= level + LEVEL_WIDTH'(flit_valid) - LEVEL_WIDTH'(consumed);
      credit <= complete;
    end
  end

  // shift FIFO
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < TX_FIFO_DEPTH; i++) begin
      if (consumed) begin
        if (flit_valid && level == LEVEL_WIDTH'(i + 1)) begin
          entries[i] <= flit;
        end else if (i + 1 < TX_FIFO_DEPTH) begin
          entries[i] <= entries[(i + 1) % TX_FIFO_DEPTH];
        end
      end else if (flit_valid && level == LEVEL_WIDTH'(i)) begin
        entries[i] <= flit;
      end
    end
  end

endmodule
