// -----------------------------------------------------------------------------
// crc24_word.sv : CRC24 contribution of one 64-bit word
// -----------------------------------------------------------------------------

// The contribution is the register after the word when it starts from zero, so
// a run of words adds up as a sum of contributions advanced to its end.

module crc24_word
  import ilkn_pkg::*;
(
  input  logic [63:0] word,
  output logic [23:0] contribution
);

  function automatic logic [23:0] crc24_step(input logic [23:0] crc, input logic [63:0] data);
    logic [23:0] result;
    logic        feedback;
    result = crc;
    for (int i = 63; i >= 0; i--) begin
      feedback = result[23] ^ data[i];
      result   = {result[22:0], 1'b0} ^ (feedback ? CRC24_POLY : 24'h0);
    end
    return result;
  endfunction

  // Row r holds the word bits that sum into contribution bit r
  function automatic logic [23:0][63:0] word_matrix();
    logic [23:0][63:0] rows;
    logic [23:0]       column;
    rows = '0;
    for (int i = 0; i < 64; i++) begin
      column = crc24_step(24'h0, 64'h1 << i);
      for (int r = 0; r < 24; r++) begin
        rows[r][i] = column[r];
      end
    end
    return rows;
  endfunction

  localparam logic [23:0][63:0] WORD_MATRIX = word_matrix();

  always_comb begin
    for (int r = 0; r < 24; r++) begin
      contribution[r] = ^(WORD_MATRIX[r] & word);
    end
  end

endmodule
