// Receive core of the partition: deskew rings and collector, with the words
// that the marker detectors write taken as free inputs
module receive_core
  import lra_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [LAMBDAS*WORD_WIDTH-1:0] write_words,
  input  logic [LAMBDAS*2-1:0] write_kinds,
  output logic [$clog2(DESKEW_DEPTH)-1:0] write_index,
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
  output logic [$clog2(WORDS_PER_FLIT + LAMBDAS)-1:0] dropped_words
);

  localparam int INDEX_WIDTH = $clog2(DESKEW_DEPTH);
  localparam int FIELDS_WIDTH = 32;

  logic [LAMBDAS*DESKEW_DEPTH-1:0] read_selects;
  logic [LAMBDAS*WORD_WIDTH-1:0] read_words;
  logic [LAMBDAS*2-1:0] read_kinds;
  logic [LAMBDAS*DESKEW_DEPTH*8-1:0] entry_sequences;
  logic [LAMBDAS*DESKEW_DEPTH*2-1:0] entry_kinds;
  logic [LAMBDAS*FIELDS_WIDTH-1:0] newest_fields;
  logic [LAMBDAS*2-1:0] newest_kinds;

  // rings, wired as in the partition
  for (genvar l = 0; l < LAMBDAS; l++) begin : g_lane
    lra_deskew u_deskew (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .write_index(write_index),
      .write_word(write_words[l*WORD_WIDTH +: WORD_WIDTH]),
      .write_kind(write_kinds[l*2 +: 2]),
      .read_select(read_selects[l*DESKEW_DEPTH +: DESKEW_DEPTH]),
      .read_word(read_words[l*WORD_WIDTH +: WORD_WIDTH]),
      .read_kind(read_kinds[l*2 +: 2]),
      .entry_sequences(entry_sequences[l*DESKEW_DEPTH*8 +: DESKEW_DEPTH*8]),
      .entry_kinds(entry_kinds[l*DESKEW_DEPTH*2 +: DESKEW_DEPTH*2]),
      .newest_fields(newest_fields[l*FIELDS_WIDTH +: FIELDS_WIDTH]),
      .newest_kind(newest_kinds[l*2 +: 2])
    );
  end

  if (MUTANT) begin : g_collect
    lra_rx_collect_mutant u_rx_collect (.*);
  end else begin : g_collect
    lra_rx_collect u_rx_collect (.*);
  end

  // The drain-shift assumption sits in the original copy, so that checks of
  // the two copies as separate modules see it too.
`ifdef DRAIN_SHIFT
  if (!MUTANT) begin : g_drain
    logic [3:0] majority_lanes;

    always_comb begin
      majority_lanes = '0;
      for (int l = 0; l < LAMBDAS; l++) begin
        majority_lanes = majority_lanes + 4'(g_collect.u_rx_collect.lane_majority[l]);
      end
      if (g_collect.u_rx_collect.take_change && g_collect.u_rx_collect.drained) begin
        assume (majority_lanes >= 4'd2);
      end
    end
  end
`endif

endmodule

// Miter of the receive core against a copy with a mutated collector. Both
// copies power up in the same state and see the same inputs. With
// DRAIN_SHIFT the mutant is one lane's copy of the drain shift and we assume
// that every drain has at least two majority lanes. With OFFSET_RESET the
// mutant is lane 3's offset left out of the reset, and we assume nothing.
module receive_miter
  import lra_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [LAMBDAS*WORD_WIDTH-1:0] write_words,
  input  logic [LAMBDAS*2-1:0] write_kinds
);

  receive_core #(.MUTANT(1'b0)) original (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write_words(write_words),
    .write_kinds(write_kinds)
  );

  receive_core #(.MUTANT(1'b1)) mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write_words(write_words),
    .write_kinds(write_kinds)
  );

`define OUTPUTS(copy) {copy.write_index, copy.search, copy.flit, copy.flit_valid, \
    copy.aligned, copy.mask, copy.change_taken, copy.training_taken, copy.training_far_aligned, \
    copy.far_request, copy.error, copy.dropped_words}
`define GOLD original.g_collect.u_rx_collect
`define MUT mutant.g_collect.u_rx_collect
`define SAME(name) (`GOLD.name == `MUT.name)

  logic started = 1'b0;
  logic outputs_equal;
  logic common_equal;
  logic [LAMBDAS-1:0] lane_equal;
  logic [LAMBDAS-1:0] pointer_equal;
  logic pointers_allowed;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  assign outputs_equal = `OUTPUTS(original) == `OUTPUTS(mutant);

  // registers outside the lanes
  assign common_equal = `SAME(write_index) && `SAME(aligned) && `SAME(mask) && `SAME(expected_sequence)
    && `SAME(stalling) && `SAME(stall_cycles) && `SAME(pending) && `SAME(join_sequence)
    && `SAME(search_active) && `SAME(search_age) && `SAME(search_mask) && `SAME(search_far_aligned)
    && `SAME(search_request) && `SAME(reseed) && `SAME(flit) && `SAME(word_count) && `SAME(flit_valid)
    && `SAME(change_taken) && `SAME(training_taken) && `SAME(training_far_aligned) && `SAME(far_request)
    && `SAME(error) && `SAME(dropped_words);

  // per lane: rings, keys, ages, flit words, and apart from those the read pointers
  for (genvar l = 0; l < LAMBDAS; l++) begin : g_lane
    logic ring_equal;

    always_comb begin
      ring_equal = original.g_lane[l].u_deskew.newest_fields == mutant.g_lane[l].u_deskew.newest_fields
        && original.g_lane[l].u_deskew.newest_kind == mutant.g_lane[l].u_deskew.newest_kind;
      for (int e = 0; e < DESKEW_DEPTH; e++) begin
        ring_equal = ring_equal && original.g_lane[l].u_deskew.words[e] == mutant.g_lane[l].u_deskew.words[e]
          && original.g_lane[l].u_deskew.kinds[e] == mutant.g_lane[l].u_deskew.kinds[e];
      end
    end

    assign lane_equal[l] = ring_equal && `SAME(keys[l]) && `SAME(ages[l]) && `SAME(partial[l]);
    assign pointer_equal[l] = `SAME(offsets[l]) && `SAME(read_index[l]) && `SAME(read_select[l]);
  end

`ifdef OFFSET_RESET
  // lane 3's pointers may differ only until the first alignment after a reset
  assign pointers_allowed = pointer_equal[7:4] == '1 && pointer_equal[2:0] == '1
    && (pointer_equal[3] || (`GOLD.mask == '0 && !`GOLD.aligned));
`else
  assign pointers_allowed = pointer_equal == '1;
`endif

  always_comb begin
    if (!started) begin
      assume (common_equal && lane_equal == '1 && pointer_equal == '1);
    end
  end

  always_comb begin
    assert (common_equal && lane_equal == '1 && pointers_allowed);
    assert (outputs_equal);
  end

endmodule
