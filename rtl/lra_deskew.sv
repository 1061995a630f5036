// Four-entry deskew ring of one lane, written every core cycle
module lra_deskew
  import lra_pkg::*;
#(
  parameter int INDEX_WIDTH = $clog2(DESKEW_DEPTH),
  parameter int FIELDS_WIDTH = 24
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [WORD_WIDTH-1:0] write_word,
  input  logic [1:0] write_kind,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [WORD_WIDTH-1:0] read_word,
  output logic [1:0] read_kind,
  output logic [DESKEW_DEPTH*FIELDS_WIDTH-1:0] entry_fields,
  output logic [DESKEW_DEPTH*2-1:0] entry_kinds
);

  logic [WORD_WIDTH-1:0] words [DESKEW_DEPTH];
  logic [1:0] kinds [DESKEW_DEPTH];

  // Only the kinds are reset, because the words are never used without them.
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DESKEW_DEPTH; e++) begin
      if (write_index == INDEX_WIDTH'(e)) begin
        words[e] <= write_word;
      end
      if (!core_rst_n) begin
        kinds[e] <= WORD_IDLE;
      end else if (write_index == INDEX_WIDTH'(e)) begin
        kinds[e] <= write_kind;
      end
    end
  end

  assign read_word = words[read_index];
  assign read_kind = kinds[read_index];

  // marker flags, sequence and mask of every entry
  always_comb begin
    for (int e = 0; e < DESKEW_DEPTH; e++) begin
      entry_fields[e*FIELDS_WIDTH +: FIELDS_WIDTH] = words[e][39:16];
      entry_kinds[e*2 +: 2] = kinds[e];
    end
  end

endmodule
