// -----------------------------------------------------------------------------
// crc24_check.sv : CRC24 check of four stream words per cycle
// -----------------------------------------------------------------------------

module crc24_check
  import ilkn_pkg::*;
(
  input  logic                   clk,
  input  logic [SEGMENTS-1:0]    in_valid,
  input  logic [SEGMENTS-1:0]    in_ctrl,
  input  logic [SEGMENTS*64-1:0] in_word,
  output logic [SEGMENTS-1:0]    crc_bad
);

  localparam int          COUNT_BITS = $clog2(SEGMENTS + 1);
  localparam logic [23:0] CRC_INIT   = '1;

  // ---------------------------------------------------------------------------
  // CRC arithmetic
  // ---------------------------------------------------------------------------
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

  function automatic logic [23:0] crc24_zeros(input logic [23:0] crc, input int words);
    logic [23:0] result;
    result = crc;
    for (int i = 0; i < words; i++) begin
      result = crc24_step(result, 64'h0);
    end
    return result;
  endfunction

  // The advances are built as constant matrices and applied as XOR
  // reductions, so that every output bit is a balanced tree.
  typedef logic [23:0][23:0] state_matrix_t;

  function automatic state_matrix_t state_matrix(input int words);
    state_matrix_t matrix;
    logic [23:0]   column;
    for (int i = 0; i < 24; i++) begin
      column = crc24_zeros(24'(1) << i, words);
      for (int o = 0; o < 24; o++) begin
        matrix[o][i] = column[o];
      end
    end
    return matrix;
  endfunction

  function automatic logic [SEGMENTS:0][23:0][23:0] advance_matrices();
    logic [SEGMENTS:0][23:0][23:0] matrices;
    for (int k = 0; k <= SEGMENTS; k++) begin
      matrices[k] = state_matrix(k);
    end
    return matrices;
  endfunction

  function automatic logic [SEGMENTS-1:0][23:0] restart_values();
    logic [SEGMENTS-1:0][23:0] values;
    for (int c = 0; c < SEGMENTS; c++) begin
      values[c] = crc24_zeros(CRC_INIT, c);
    end
    return values;
  endfunction

  localparam logic [SEGMENTS:0][23:0][23:0] ADVANCE     = advance_matrices();

  // Register after a control word and c further words of zeros
  localparam logic [SEGMENTS-1:0][23:0]     RESTART     = restart_values();

  function automatic logic [23:0] advance(input logic [23:0] crc, input int words);
    logic [23:0] result;
    for (int o = 0; o < 24; o++) begin
      result[o] = ^(crc & ADVANCE[words][o]);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: contribution of each word
  // ---------------------------------------------------------------------------
  // A control word enters with its CRC field cleared, and the inverted field is
  // added so that a good word leaves a zero syndrome.
  logic [SEGMENTS-1:0]       valid1;
  logic [SEGMENTS-1:0]       ctrl1;
  logic [SEGMENTS-1:0][23:0] term1;
  logic [SEGMENTS-1:0][23:0] high_term;
  logic [SEGMENTS-1:0][23:0] low_term;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_term
    crc24_word u_high (
      .word         ({in_word[s*64+24 +: 40], 24'h0}),
      .contribution (high_term[s])
    );

    crc24_word u_low (
      .word         ({40'h0, in_word[s*64 +: 24]}),
      .contribution (low_term[s])
    );
  end

  always_ff @(posedge clk) begin
    valid1 <= in_valid;
    ctrl1  <= in_valid & in_ctrl;
    for (int s = 0; s < SEGMENTS; s++) begin
      term1[s] <= high_term[s] ^ (in_ctrl[s] ? ~in_word[s*64 +: 24] : low_term[s]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: advance to the end of the cycle, runs between control words
  // ---------------------------------------------------------------------------
  // Every sum is kept as it stands at the end of its cycle: a word followed by
  // c valid words of the same cycle is advanced by c words. A control word's
  // syndrome is then zero exactly when its CRC24 holds, and the loop through
  // the state register needs a single advance of up to four words.
  logic [SEGMENTS-1:0][COUNT_BITS-1:0] later;
  logic [SEGMENTS-1:0][23:0]           term_end;
  logic [SEGMENTS:0][SEGMENTS-1:0]     member;
  logic [SEGMENTS:0][SEGMENTS:0]       carry_select;
  logic [SEGMENTS:0][23:0]             restart;

  always_comb begin
    logic [COUNT_BITS-1:0] total;
    logic                  carry;

    // Valid words after each segment
    total = '0;
    for (int s = SEGMENTS - 1; s >= 0; s--) begin
      later[s] = total;
      total    = total + COUNT_BITS'(valid1[s]);
    end

    for (int s = 0; s < SEGMENTS; s++) begin
      term_end[s] = term1[s];
      for (int k = 1; k < SEGMENTS - s; k++) begin
        if (later[s] == COUNT_BITS'(k)) begin
          term_end[s] = advance(term1[s], k);
        end
      end
    end

    // Row s of member, carry_select and restart belongs to the control word in
    // segment s; row SEGMENTS to the state at the end of the cycle.
    for (int s = 0; s <= SEGMENTS; s++) begin
      carry      = 1'b1;
      restart[s] = '0;
      member[s]  = '0;
      for (int i = 0; i < s; i++) begin
        if (ctrl1[i]) begin
          carry      = 1'b0;
          restart[s] = RESTART[later[i]];
          member[s]  = '0;
        end else begin
          member[s][i] = valid1[i];
        end
      end
      if (s < SEGMENTS) begin
        member[s][s] = valid1[s];
      end
      for (int k = 0; k <= SEGMENTS; k++) begin
        carry_select[s][k] = carry & (total == COUNT_BITS'(k));
      end
    end
  end

  logic [SEGMENTS-1:0][23:0]       term2;
  logic [SEGMENTS:0][SEGMENTS-1:0] member2;
  logic [SEGMENTS:0][SEGMENTS:0]   carry_select2;
  logic [SEGMENTS:0][23:0]         restart2;

  always_ff @(posedge clk) begin
    term2         <= term_end;
    member2       <= member;
    carry_select2 <= carry_select;
    restart2      <= restart;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: running state and syndromes
  // ---------------------------------------------------------------------------
  logic [23:0]               state;
  logic [SEGMENTS:0][23:0]   advanced;
  logic [SEGMENTS:0][23:0]   sum;
  logic [SEGMENTS-1:0][23:0] syndrome;

  // The advance choices and the restart value are exclusive, so they are ORed
  always_comb begin
    for (int k = 0; k <= SEGMENTS; k++) begin
      advanced[k] = advance(state, k);
    end
    for (int s = 0; s <= SEGMENTS; s++) begin
      logic [23:0] start;
      logic [23:0] words;
      start = restart2[s];
      for (int k = 0; k <= SEGMENTS; k++) begin
        start = start | (carry_select2[s][k] ? advanced[k] : 24'h0);
      end
      words = '0;
      for (int i = 0; i < SEGMENTS; i++) begin
        words = words ^ (member2[s][i] ? term2[i] : 24'h0);
      end
      sum[s] = start ^ words;
    end
  end

  always_ff @(posedge clk) begin
    state <= sum[SEGMENTS];
    for (int s = 0; s < SEGMENTS; s++) begin
      syndrome[s] <= sum[s];
    end
  end

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      crc_bad[s] = |syndrome[s];
    end
  end

endmodule
