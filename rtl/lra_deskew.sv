// Four-entry deskew ring of one lane, written every core cycle. The marker
// fields of the newest entry are also kept in a register of their own, so the
// receiver reads them without a mux.
module lra_deskew
  import lra_pkg::*;
#(
  parameter int INDEX_WIDTH = $clog2(DESKEW_DEPTH),
  parameter int FIELDS_WIDTH = 32
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [WORD_WIDTH-1:0] write_word,
  input  logic [1:0] write_kind,
  input  logic [DESKEW_DEPTH-1:0] read_select,
  output logic [WORD_WIDTH-1:0] read_word,
  output logic [1:0] read_kind,
  output logic [DESKEW_DEPTH*8-1:0] entry_sequences,
  output logic [DESKEW_DEPTH*2-1:0] entry_kinds,
  output logic [FIELDS_WIDTH-1:0] newest_fields,
  output logic [1:0] newest_kind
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

  always_ff @(posedge core_clk) begin
    newest_fields <= write_word[47:16];
    if (!core_rst_n) begin
      newest_kind <= WORD_IDLE;
    end else begin
      newest_kind <= write_kind;
    end
  end

  // read by a one-hot select
  always_comb begin
    read_word = '0;
    read_kind = '0;
    for (int e = 0; e < DESKEW_DEPTH; e++) begin
      if (read_select[e]) begin
        read_word = read_word | words[e];
        read_kind = read_kind | kinds[e];
      end
    end
  end

  // sequence fields of every entry
  always_comb begin
    for (int e = 0; e < DESKEW_DEPTH; e++) begin
      entry_sequences[e*8 +: 8] = words[e][31:24];
      entry_kinds[e*2 +: 2] = kinds[e];
    end
  end

endmodule
