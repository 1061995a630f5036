// Receiver control and collection crossbar. While searching we align on a
// training marker seen on every lane of its mask; once aligned we read the
// deskew rings together, take lane-set changes by majority and rebuild flits
// from the descrambled data words of the receive mask. After a drain the read
// pointers jump over the idle tail so that the latest lane reads at offset
// zero again, and a join stops reading until every joining marker is in.
module lra_rx_collect
  import lra_pkg::*;
#(
  parameter int INDEX_WIDTH = $clog2(DESKEW_DEPTH),
  parameter int FIELDS_WIDTH = 32,
  parameter int DROPPED_WIDTH = $clog2(WORDS_PER_FLIT + LAMBDAS)
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [LAMBDAS*WORD_WIDTH-1:0] read_words,
  input  logic [LAMBDAS*2-1:0] read_kinds,
  input  logic [LAMBDAS*DESKEW_DEPTH*8-1:0] entry_sequences,
  input  logic [LAMBDAS*DESKEW_DEPTH*2-1:0] entry_kinds,
  input  logic [LAMBDAS*FIELDS_WIDTH-1:0] newest_fields,
  input  logic [LAMBDAS*2-1:0] newest_kinds,
  output logic [INDEX_WIDTH-1:0] write_index,
  output logic [LAMBDAS*DESKEW_DEPTH-1:0] read_selects,
  output logic [LAMBDAS-1:0] search,
  output logic [FLIT_WIDTH-1:0] flit,
  output logic flit_valid,
  output logic aligned,
  output logic [LAMBDAS-1:0] mask,
  output logic change_taken,
  output logic training_taken,
  output logic training_far_aligned,
  output logic [LAMBDAS-1:0] far_request,
  output logic error,
  output logic [DROPPED_WIDTH-1:0] dropped_words
);

  localparam int SLOT_WIDTH = $clog2(WORDS_PER_FLIT);
  localparam int POSITION_WIDTH = SLOT_WIDTH + 1;
  localparam int COUNT_WIDTH = $clog2(LAMBDAS + 1);
  localparam int AGE_WIDTH = $clog2(DESKEW_DEPTH + 2);
  localparam logic [AGE_WIDTH-1:0] AGE_LAST = AGE_WIDTH'(DESKEW_DEPTH);
  localparam logic [AGE_WIDTH-1:0] AGE_NONE = AGE_WIDTH'(DESKEW_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_OFFSET = INDEX_WIDTH'(DESKEW_DEPTH - 1);
  localparam logic [7:0] FIRST_SEQUENCE = 8'd1;

  // marker fields within the 32 stored bits
  localparam int REQUEST_LSB = 24;
  localparam int FLAGS_LSB = 16;
  localparam int SEQUENCE_LSB = 8;
  localparam int MASK_LSB = 0;

  // receiver state
  logic [7:0] expected_sequence;
  logic [INDEX_WIDTH-1:0] offsets [LAMBDAS];
  logic [INDEX_WIDTH-1:0] read_index [LAMBDAS];
  logic [DESKEW_DEPTH-1:0] read_select [LAMBDAS];
  logic [WORD_WIDTH-1:0] keys [LAMBDAS];
  logic reseed;
  logic [SLOT_WIDTH-1:0] word_count;
  logic [WORD_WIDTH-1:0] partial [WORDS_PER_FLIT];

  // search state
  logic search_active;
  logic [AGE_WIDTH-1:0] search_age;
  logic [LAMBDAS-1:0] search_mask;
  logic search_far_aligned;
  logic [LAMBDAS-1:0] search_request;
  logic [AGE_WIDTH-1:0] ages [LAMBDAS];

  // join state
  logic stalling;
  logic [INDEX_WIDTH-1:0] stall_cycles;
  logic [LAMBDAS-1:0] pending;
  logic [7:0] join_sequence;

  // lanes at the read pointers
  logic [WORD_WIDTH-1:0] lane_word [LAMBDAS];
  word_kind_t lane_kind [LAMBDAS];
  logic [7:0] lane_sequence [LAMBDAS];
  logic [LAMBDAS-1:0] lane_mask [LAMBDAS];
  logic [LAMBDAS-1:0] lane_flag;
  logic [LAMBDAS-1:0] lane_request_field [LAMBDAS];
  logic [LAMBDAS-1:0] newest_request [LAMBDAS];
  logic [LAMBDAS-1:0] taken_request;
  logic [LAMBDAS-1:0] lane_marker;
  logic [LAMBDAS-1:0] lane_data;
  logic [LAMBDAS-1:0] lane_skip;
  logic [LAMBDAS-1:0] lane_training;
  logic [LAMBDAS-1:0] lane_vote;
  logic [LAMBDAS-1:0] lane_mask_agrees;

  // ring entries
  logic [INDEX_WIDTH-1:0] newest_index;
  word_kind_t entry_kind [LAMBDAS][DESKEW_DEPTH];
  logic [7:0] entry_sequence [LAMBDAS][DESKEW_DEPTH];
  word_kind_t newest_kind [LAMBDAS];
  logic [LAMBDAS-1:0] newest_marker;
  logic [LAMBDAS-1:0] newest_data;
  logic [LAMBDAS-1:0] newest_training;
  logic [7:0] newest_sequence [LAMBDAS];
  logic [LAMBDAS-1:0] newest_mask [LAMBDAS];
  logic [LAMBDAS-1:0] newest_flag;
  logic [LAMBDAS-1:0] oldest_training;

  // marker decisions
  logic reading;
  logic any_marker;
  logic any_training;
  logic outside_training;
  logic [COUNT_WIDTH-1:0] lane_count;
  logic [COUNT_WIDTH-1:0] majority_threshold;
  logic [COUNT_WIDTH-1:0] agreement [LAMBDAS];
  logic [LAMBDAS-1:0] lane_majority;
  logic [INDEX_WIDTH-1:0] lane_shift [LAMBDAS];
  logic [LAMBDAS-1:0] candidate;
  logic majority;
  logic take_change;
  logic take_training;
  logic training_mismatch;
  logic change_error;
  logic far_flag;
  logic [LAMBDAS-1:0] added;
  logic drained;

  // join and drain
  logic [LAMBDAS-1:0] join_found;
  logic [INDEX_WIDTH-1:0] join_index [LAMBDAS];
  logic [INDEX_WIDTH-1:0] join_offset [LAMBDAS];
  logic [INDEX_WIDTH-1:0] drain_shift;
  logic [LAMBDAS-1:0] stall_hit;
  logic [LAMBDAS-1:0] pending_after;
  logic stall_overflow;
  logic stall_error;

  // search
  logic search_start;
  logic [LAMBDAS-1:0] start_mask;
  logic start_flag;
  logic [LAMBDAS-1:0] start_request;
  logic [LAMBDAS-1:0] current_mask;
  logic [LAMBDAS-1:0] fresh;
  logic [AGE_WIDTH-1:0] age_next [LAMBDAS];
  logic search_decide;
  logic search_complete;
  logic [AGE_WIDTH-1:0] minimum_age;
  logic align;
  logic lose;

  // collection
  logic collecting;
  logic [LAMBDAS-1:0] taken;
  logic [WORDS_PER_FLIT-1:0] slot;
  logic [WORDS_PER_FLIT-1:0] lane_slot [LAMBDAS];
  logic [POSITION_WIDTH-1:0] total;
  logic [WORD_WIDTH-1:0] current_key [LAMBDAS];
  logic [WORD_WIDTH-1:0] descrambled [LAMBDAS];
  logic [WORD_WIDTH-1:0] slot_word [WORDS_PER_FLIT];
  logic [WORDS_PER_FLIT-1:0] slot_written;
  logic [COUNT_WIDTH-1:0] data_count;
  logic [COUNT_WIDTH-1:0] newest_data_count;
  logic [DROPPED_WIDTH-1:0] dropped;

  // offsets for the next cycle
  logic [INDEX_WIDTH-1:0] offsets_next [LAMBDAS];
  logic [INDEX_WIDTH-1:0] read_index_next [LAMBDAS];

  // unpack the read side and the rings
  always_comb begin
    newest_index = write_index - 1'b1;
    for (int l = 0; l < LAMBDAS; l++) begin
      lane_word[l] = read_words[l*WORD_WIDTH +: WORD_WIDTH];
      lane_kind[l] = word_kind_t'(read_kinds[l*2 +: 2]);
      lane_flag[l] = lane_word[l][32 + MARKER_FLAG_ALIGNED];
      lane_request_field[l] = lane_word[l][40 +: LAMBDAS];
      lane_sequence[l] = lane_word[l][31:24];
      lane_mask[l] = lane_word[l][23:16];
      for (int e = 0; e < DESKEW_DEPTH; e++) begin
        entry_kind[l][e] = word_kind_t'(entry_kinds[(l*DESKEW_DEPTH + e)*2 +: 2]);
        entry_sequence[l][e] = entry_sequences[(l*DESKEW_DEPTH + e)*8 +: 8];
      end
      newest_kind[l] = word_kind_t'(newest_kinds[l*2 +: 2]);
      newest_marker[l] = newest_kind[l] == WORD_MARKER;
      newest_data[l] = newest_kind[l] == WORD_DATA;
      newest_sequence[l] = newest_fields[l*FIELDS_WIDTH + SEQUENCE_LSB +: 8];
      newest_mask[l] = newest_fields[l*FIELDS_WIDTH + MASK_LSB +: LAMBDAS];
      newest_flag[l] = newest_fields[l*FIELDS_WIDTH + FLAGS_LSB + MARKER_FLAG_ALIGNED];
      newest_request[l] = newest_fields[l*FIELDS_WIDTH + REQUEST_LSB +: LAMBDAS];
      newest_training[l] = newest_marker[l] && newest_sequence[l] == 8'd0;
      oldest_training[l] = entry_kind[l][write_index] == WORD_MARKER && entry_sequence[l][write_index] == 8'd0;
    end
  end

  // classify the deskewed cycle
  always_comb begin
    reading = aligned && !stalling;
    lane_count = '0;
    for (int l = 0; l < LAMBDAS; l++) begin
      lane_count = lane_count + COUNT_WIDTH'(mask[l]);
      lane_marker[l] = mask[l] && lane_kind[l] == WORD_MARKER;
      lane_data[l] = mask[l] && lane_kind[l] == WORD_DATA;
      lane_skip[l] = mask[l] && lane_kind[l] == WORD_SKIP;
      lane_training[l] = lane_marker[l] && lane_sequence[l] == 8'd0;
      lane_vote[l] = lane_marker[l] && lane_sequence[l] == expected_sequence;
      lane_mask_agrees[l] = !mask[l] || lane_mask[l] == mask;
    end
    any_marker = |lane_marker;
    any_training = |lane_training;

    // A training marker outside the receive mask means the far end has moved
    // its lanes. We look for it in the oldest entry, as late as the ring
    // allows, so that the data sent ahead of it on our lanes is still taken.
    outside_training = |(oldest_training & ~mask);
  end

  // Each voting lane counts the voting lanes that carry its own mask. Lanes
  // whose count is a majority all carry the same mask, so their masks, and the
  // drain shifts worked out for them in advance, can simply be ORed.
  always_comb begin
    majority_threshold = COUNT_WIDTH'(lane_count >> 1) + COUNT_WIDTH'(1);
    for (int l = 0; l < LAMBDAS; l++) begin
      agreement[l] = '0;
      for (int j = 0; j < LAMBDAS; j++) begin
        agreement[l] = agreement[l] + COUNT_WIDTH'(lane_vote[l] && lane_vote[j] && lane_mask[l] == lane_mask[j]);
      end
      lane_majority[l] = agreement[l] >= majority_threshold;
      lane_shift[l] = LAST_OFFSET;
      for (int o = DESKEW_DEPTH - 1; o >= 0; o--) begin
        for (int k = 0; k < LAMBDAS; k++) begin
          if (lane_mask[l][k] && offsets[k] == INDEX_WIDTH'(o)) begin
            lane_shift[l] = INDEX_WIDTH'(o);
          end
        end
      end
    end
    majority = |lane_majority;
    candidate = '0;
    drain_shift = '0;
    for (int l = 0; l < LAMBDAS; l++) begin
      if (lane_majority[l]) begin
        candidate = candidate | lane_mask[l];
        drain_shift = drain_shift | lane_shift[l];
      end
    end
    far_flag = &(lane_flag | ~mask);

    // far end's request, from the lowest lane that carries the taken marker
    taken_request = '1;
    for (int l = LAMBDAS - 1; l >= 0; l--) begin
      if (any_training ? lane_training[l] : lane_majority[l]) begin
        taken_request = lane_request_field[l];
      end
    end
    take_change = reading && any_marker && !any_training && !outside_training && majority && candidate != '0;
    change_error = reading && any_marker && !any_training && !outside_training && !(majority && candidate != '0);
    take_training = reading && any_training && !outside_training && lane_training == mask && (&lane_mask_agrees);
    training_mismatch = reading && (outside_training || (any_training && !(lane_training == mask && (&lane_mask_agrees))));
    added = candidate & ~mask;
    drained = added == '0 && candidate != mask;
  end

  // A joining lane's marker is found by its sequence number alone, because
  // no number comes twice within the ring. Read from the next entry onwards.
  always_comb begin
    for (int l = 0; l < LAMBDAS; l++) begin
      join_found[l] = 1'b0;
      join_index[l] = '0;
      for (int e = 0; e < DESKEW_DEPTH; e++) begin
        if (entry_kind[l][e] == WORD_MARKER && entry_sequence[l][e] == expected_sequence) begin
          join_found[l] = 1'b1;
          join_index[l] = join_index[l] | INDEX_WIDTH'(e);
        end
      end
      join_offset[l] = newest_index - join_index[l];
    end
  end

  // waiting for late joining lanes
  always_comb begin
    stall_overflow = 1'b0;
    for (int l = 0; l < LAMBDAS; l++) begin
      stall_hit[l] = newest_marker[l] && newest_sequence[l] == join_sequence && newest_mask[l] == mask;
      if (mask[l] && !pending[l] && offsets[l] == LAST_OFFSET) begin
        stall_overflow = 1'b1;
      end
    end
    pending_after = pending & ~stall_hit;
    stall_error = aligned && stalling && (stall_overflow || (pending_after != '0 && stall_cycles == INDEX_WIDTH'(2)));
  end

  // Search for a training marker on every lane of its mask. A lane's age is
  // how many entries back its last such marker lies. We decide from the
  // registered ages once the first marker is four entries back: every lane of
  // the mask must then be one to four entries back, and each lane reads from
  // its age less the smallest age, so the latest lane reads at offset zero.
  always_comb begin
    search_start = !aligned && !search_active && newest_training != '0;
    start_mask = '0;
    start_flag = 1'b0;
    start_request = '1;
    for (int l = LAMBDAS - 1; l >= 0; l--) begin
      if (newest_training[l]) begin
        start_mask = newest_mask[l];
        start_flag = newest_flag[l];
        start_request = newest_request[l];
      end
    end
    current_mask = search_active ? search_mask : start_mask;
    search_complete = search_mask != '0;
    minimum_age = AGE_NONE;
    for (int l = 0; l < LAMBDAS; l++) begin
      fresh[l] = newest_training[l] && newest_mask[l] == current_mask;
      if (fresh[l]) begin
        age_next[l] = AGE_WIDTH'(1);
      end else if (ages[l] == AGE_NONE) begin
        age_next[l] = AGE_NONE;
      end else begin
        age_next[l] = ages[l] + 1'b1;
      end
      if (search_mask[l] && ages[l] == AGE_NONE) begin
        search_complete = 1'b0;
      end
      if (search_mask[l] && ages[l] < minimum_age) begin
        minimum_age = ages[l];
      end
    end
    search_decide = !aligned && search_active && search_age == AGE_LAST;
    align = search_decide && search_complete;
    lose = change_error || training_mismatch || stall_error;
  end

  // Collection crossbar. Each lane's flit slot is a one-hot that starts at
  // the word count and rotates by one past every lane that delivers a word.
  always_comb begin
    collecting = reading && !any_marker;
    taken = collecting ? lane_data : '0;
    data_count = '0;
    newest_data_count = '0;
    slot = WORDS_PER_FLIT'(1) << word_count;
    for (int l = 0; l < LAMBDAS; l++) begin
      lane_slot[l] = slot;
      if (taken[l]) begin
        slot = {slot[WORDS_PER_FLIT-2:0], slot[WORDS_PER_FLIT-1]};
      end
      data_count = data_count + COUNT_WIDTH'(taken[l]);
      newest_data_count = newest_data_count + COUNT_WIDTH'(mask[l] && newest_data[l]);
      current_key[l] = reseed ? key_seed(l) : keys[l];
      descrambled[l] = lane_word[l] ^ current_key[l];
    end
    total = {1'b0, word_count} + POSITION_WIDTH'(data_count);
    for (int s = 0; s < WORDS_PER_FLIT; s++) begin
      slot_word[s] = '0;
      slot_written[s] = 1'b0;
      for (int l = 0; l < LAMBDAS; l++) begin
        if (taken[l] && lane_slot[l][s]) begin
          slot_word[s] = slot_word[s] | descrambled[l];
          slot_written[s] = 1'b1;
        end
      end
    end
  end

  // Dropped data words. A marker cycle carries no data, so a copy that fails
  // its check and reads as data is not counted. A training marker outside the
  // mask ends the flit after this cycle's words are collected.
  always_comb begin
    dropped = '0;
    if (!aligned) begin
      dropped = DROPPED_WIDTH'(newest_data_count);
    end else if (stalling) begin
      if (stall_error) begin
        dropped = DROPPED_WIDTH'(word_count);
      end
    end else if (any_marker) begin
      if (!take_change) begin
        dropped = DROPPED_WIDTH'(word_count);
      end
    end else if (outside_training) begin
      dropped = DROPPED_WIDTH'(total[SLOT_WIDTH-1:0]);
    end
  end

  // Deskew offsets and read indexes. The read index of the next cycle is the
  // write index less the offset; every choice is formed ahead of the late
  // marker decision, which only selects among them.
  always_comb begin
    for (int l = 0; l < LAMBDAS; l++) begin
      offsets_next[l] = offsets[l];
      read_index_next[l] = write_index - offsets[l];
      if (align) begin
        if (search_mask[l]) begin
          offsets_next[l] = INDEX_WIDTH'(ages[l] - minimum_age);
        end else begin
          offsets_next[l] = '0;
        end
        read_index_next[l] = write_index - offsets_next[l];
      end else if (take_change) begin
        // Only a pure drain re-bases, as only a drain sends the idle tail.
        // After a swap every lane can stand at offset 1, and a change that
        // only announces must then keep the offsets.
        if (drained) begin
          offsets_next[l] = offsets[l] - drain_shift;
          read_index_next[l] = write_index - offsets[l] + drain_shift;
        end else if (added[l]) begin
          offsets_next[l] = join_offset[l];
          read_index_next[l] = join_index[l] + 1'b1;
        end
      end else if (aligned && stalling) begin
        if (pending[l] && stall_hit[l]) begin
          offsets_next[l] = '0;
          read_index_next[l] = write_index;
        end else if (!pending[l]) begin
          offsets_next[l] = offsets[l] + 1'b1;
          read_index_next[l] = read_index[l];
        end
      end
    end
  end

  // rings and read pointers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      for (int l = 0; l < LAMBDAS; l++) begin
        offsets[l] <= '0;
        read_index[l] <= '0;
        read_select[l] <= DESKEW_DEPTH'(1);
      end
    end else begin
      write_index <= write_index + 1'b1;
      for (int l = 0; l < LAMBDAS; l++) begin
        offsets[l] <= offsets_next[l];
        read_index[l] <= read_index_next[l];
        read_select[l] <= DESKEW_DEPTH'(1) << read_index_next[l];
      end
    end
  end

  // A joining lane that is still awaited keeps searching, because its word
  // alignment may have changed while it was out.
  always_comb begin
    for (int l = 0; l < LAMBDAS; l++) begin
      read_selects[l*DESKEW_DEPTH +: DESKEW_DEPTH] = read_select[l];
      search[l] = !aligned || !mask[l] || (stalling && pending[l]);
    end
  end

  // alignment, mask and sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      aligned <= 1'b0;
      mask <= '0;
      expected_sequence <= FIRST_SEQUENCE;
      stalling <= 1'b0;
      stall_cycles <= '0;
      pending <= '0;
      join_sequence <= '0;
    end else begin
      if (align) begin
        aligned <= 1'b1;
        mask <= search_mask;
        expected_sequence <= FIRST_SEQUENCE;
      end else if (lose) begin
        aligned <= 1'b0;
      end else if (take_training) begin
        expected_sequence <= FIRST_SEQUENCE;
      end else if (take_change) begin
        mask <= candidate;
        expected_sequence <= next_sequence(expected_sequence);
      end

      if (lose) begin
        stalling <= 1'b0;
      end else if (take_change && (added & ~join_found) != '0) begin
        stalling <= 1'b1;
        stall_cycles <= '0;
        pending <= added & ~join_found;
        join_sequence <= expected_sequence;
      end else if (aligned && stalling) begin
        pending <= pending_after;
        stall_cycles <= stall_cycles + 1'b1;
        if (pending_after == '0) begin
          stalling <= 1'b0;
        end
      end
    end
  end

  // search state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      search_active <= 1'b0;
      search_age <= '0;
      search_mask <= '0;
      search_far_aligned <= 1'b0;
      search_request <= '1;
      for (int l = 0; l < LAMBDAS; l++) begin
        ages[l] <= AGE_NONE;
      end
    end else begin
      if (aligned || search_decide) begin
        search_active <= 1'b0;
      end else if (search_start) begin
        search_active <= 1'b1;
        search_mask <= start_mask;
        search_far_aligned <= start_flag;
        search_request <= start_request;
      end
      if (search_start) begin
        search_age <= AGE_WIDTH'(1);
      end else if (search_age != AGE_NONE) begin
        search_age <= search_age + 1'b1;
      end
      for (int l = 0; l < LAMBDAS; l++) begin
        ages[l] <= age_next[l];
      end
    end
  end

  // A key taken from a marker cycle is the seed, which the next cycle reads in
  // place of the key register. The late marker decision so drives one flop.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reseed <= 1'b0;
    end else begin
      reseed <= align || take_change || take_training;
    end
  end

  // keys, word count and flit
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LAMBDAS; l++) begin
      if (collecting && (lane_data[l] || lane_skip[l])) begin
        keys[l] <= key_next(current_key[l]);
      end else begin
        keys[l] <= current_key[l];
      end
    end
    for (int s = 0; s < WORDS_PER_FLIT; s++) begin
      if (slot_written[s]) begin
        partial[s] <= slot_word[s];
      end
      if (s < word_count) begin
        flit[s*WORD_WIDTH +: WORD_WIDTH] <= partial[s];
      end else begin
        flit[s*WORD_WIDTH +: WORD_WIDTH] <= slot_word[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_count <= '0;
      flit_valid <= 1'b0;
    end else begin
      if (align || take_training || lose) begin
        word_count <= '0;
      end else if (collecting) begin
        word_count <= total[SLOT_WIDTH-1:0];
      end
      flit_valid <= collecting && total[SLOT_WIDTH];
    end
  end

  // events for the channel control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      change_taken <= 1'b0;
      training_taken <= 1'b0;
      training_far_aligned <= 1'b0;
      far_request <= '1;
      error <= 1'b0;
      dropped_words <= '0;
    end else begin
      change_taken <= take_change;
      training_taken <= align || take_training;
      training_far_aligned <= align ? search_far_aligned : far_flag;
      far_request <= align ? search_request : taken_request;
      error <= change_error || stall_error;
      dropped_words <= dropped;
    end
  end

endmodule
