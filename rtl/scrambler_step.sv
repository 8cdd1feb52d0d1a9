// -----------------------------------------------------------------------------
// scrambler_step.sv : keystream of one lane word, x^58 + x^39 + 1
// -----------------------------------------------------------------------------

module scrambler_step #(
  parameter int WIDTH = 64
) (
  input  logic [57:0]      state,
  output logic [WIDTH-1:0] keystream
);

  // Masks of the state bits that feed each keystream bit, found by running
  // the generator symbolically over the 64 steps of one word
  function automatic logic [63:0][57:0] keystream_masks();
    logic [57:0][57:0] register_masks;
    logic [63:0][57:0] result;
    for (int j = 0; j < 58; j++) begin
      register_masks[j] = 58'(1) << j;
    end
    for (int step = 0; step < 64; step++) begin
      result[63-step] = register_masks[57] ^ register_masks[38];
      for (int j = 57; j > 0; j--) begin
        register_masks[j] = register_masks[j-1];
      end
      register_masks[0] = result[63-step];
    end
    return result;
  endfunction

  localparam logic [63:0][57:0] MASKS = keystream_masks();

  // The state after the word equals keystream[57:0], because every step
  // shifts its own keystream bit into the register. WIDTH = 58 gives just
  // that state.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign keystream[i] = ^(state & MASKS[i]);
  end

endmodule
