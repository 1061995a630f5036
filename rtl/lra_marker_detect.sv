// Lane word classifier in front of the deskew ring. A searching lane also
// checks the other gearbox pairing for a marker; when it holds one, that marker
// is written and the gearbox slip flips, so the lane follows the marker.
module lra_marker_detect
  import lra_pkg::*;
(
  input  logic [WORD_WIDTH-1:0] word,
  input  logic [WORD_WIDTH-1:0] other_word,
  input  logic search,
  output logic [WORD_WIDTH-1:0] entry_word,
  output logic [1:0] entry_kind,
  output logic slip_toggle
);

  word_kind_t kind;
  logic other_marker;

  always_comb begin
    kind = classify_word(word);
    other_marker = other_word[63:40] == MARKER_CODE && other_word[15:0] == marker_check(other_word[63:16]);
    slip_toggle = search && kind != WORD_MARKER && other_marker;
    if (slip_toggle) begin
      entry_word = other_word;
      entry_kind = WORD_MARKER;
    end else begin
      entry_word = word;
      entry_kind = kind;
    end
  end

endmodule
