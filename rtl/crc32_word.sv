// -----------------------------------------------------------------------------
// crc32_word.sv : CRC32 (0x1EDC6F41) update over one 64-bit word
// -----------------------------------------------------------------------------

module crc32_word
  import ilkn_pkg::*;
(
  input  logic [31:0] crc,
  input  logic [63:0] data,
  output logic [31:0] crc_next
);

  // Masks over {crc, data} of the inputs that feed each result bit; data
  // enters MSB first and the register shifts toward bit 31
  function automatic logic [31:0][95:0] input_masks();
    logic [31:0][95:0] register_masks;
    logic [95:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      register_masks[j] = 96'(1) << (64 + j);
    end
    for (int i = 63; i >= 0; i--) begin
      feedback = register_masks[31] ^ (96'(1) << i);
      for (int j = 31; j > 0; j--) begin
        register_masks[j] = register_masks[j-1] ^ (CRC32_POLY[j] ? feedback : '0);
      end
      register_masks[0] = feedback;
    end
    return register_masks;
  endfunction

  localparam logic [31:0][95:0] MASKS = input_masks();

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign crc_next[i] = ^({crc, data} & MASKS[i]);
  end

endmodule
