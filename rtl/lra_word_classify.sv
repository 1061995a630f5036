// Lane word classifier. The marker check is linear in the marker body, so we
// take its columns from the reference check at elaboration and build each
// check bit as one parity, which synthesis turns into a balanced XOR tree.
module lra_word_classify
  import lra_pkg::*;
(
  input  logic [WORD_WIDTH-1:0] word,
  output word_kind_t kind
);

  localparam int BODY_WIDTH = 48;
  localparam int CHECK_WIDTH = 16;

  function automatic logic [CHECK_WIDTH*BODY_WIDTH-1:0] check_columns();
    logic [CHECK_WIDTH*BODY_WIDTH-1:0] columns;
    logic [CHECK_WIDTH-1:0] column;
    columns = '0;
    for (int j = 0; j < BODY_WIDTH; j++) begin
      column = marker_check(BODY_WIDTH'(1) << j) ^ marker_check('0);
      for (int i = 0; i < CHECK_WIDTH; i++) begin
        columns[i*BODY_WIDTH + j] = column[i];
      end
    end
    return columns;
  endfunction

  localparam logic [CHECK_WIDTH-1:0] CHECK_OFFSET = marker_check('0);
  localparam logic [CHECK_WIDTH*BODY_WIDTH-1:0] CHECK_COLUMNS = check_columns();

  logic [CHECK_WIDTH-1:0] check;
  logic marker;

  always_comb begin
    for (int i = 0; i < CHECK_WIDTH; i++) begin
      check[i] = CHECK_OFFSET[i] ^ (^(word[WORD_WIDTH-1:CHECK_WIDTH] & CHECK_COLUMNS[i*BODY_WIDTH +: BODY_WIDTH]));
    end
    marker = word[WORD_WIDTH-1:WORD_WIDTH-16] == MARKER_CODE && word[CHECK_WIDTH-1:0] == check;
    if (word == IDLE_WORD) begin
      kind = WORD_IDLE;
    end else if (word == SKIP_WORD) begin
      kind = WORD_SKIP;
    end else if (marker) begin
      kind = WORD_MARKER;
    end else begin
      kind = WORD_DATA;
    end
  end

endmodule
