// Marker detector in front of the deskew ring. We classify both gearbox
// pairings and write the one that the slip selects. A searching lane whose
// other pairing holds a marker writes that marker instead and flips the slip,
// so the lane follows the marker.
module lra_marker_detect
  import lra_pkg::*;
(
  input  logic [WORD_WIDTH-1:0] pair,
  input  logic [WORD_WIDTH-1:0] slipped_pair,
  input  logic slip,
  input  logic search,
  output logic [WORD_WIDTH-1:0] entry_word,
  output logic [1:0] entry_kind,
  output logic slip_toggle
);

  word_kind_t pair_kind;
  word_kind_t slipped_kind;
  word_kind_t kind;
  word_kind_t other_kind;

  lra_word_classify u_pair_classify (
    .word(pair),
    .kind(pair_kind)
  );

  lra_word_classify u_slipped_classify (
    .word(slipped_pair),
    .kind(slipped_kind)
  );

  always_comb begin
    kind = slip ? slipped_kind : pair_kind;
    other_kind = slip ? pair_kind : slipped_kind;
    slip_toggle = search && kind != WORD_MARKER && other_kind == WORD_MARKER;
    if (slip_toggle) begin
      entry_kind = WORD_MARKER;
    end else begin
      entry_kind = kind;
    end
    if (slip != slip_toggle) begin
      entry_word = slipped_pair;
    end else begin
      entry_word = pair;
    end
  end

endmodule
