// -----------------------------------------------------------------------------
// rx_lane.sv : receive lane, decoder, descrambler and CRC32 check
// -----------------------------------------------------------------------------

module rx_lane
  import ilkn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [13:0]          cfg_mfl,
  input  logic [66:0]          ln_rx_data,
  input  logic                 ln_rx_valid,
  output logic                 ln_rx_slip,
  output logic                 deskew_write,
  output logic [5:0]           deskew_addr,
  output logic [63:0]          deskew_data,
  output logic                 deskew_ctrl,
  output logic                 write_report,
  output logic                 first_report,
  output logic                 locked,
  output logic                 announce_valid,
  output logic [NUM_LANES-1:0] announce_mask,
  output logic                 crc_error,
  output logic                 header_error,
  output logic                 lock_lost,
  output logic                 scram_mismatch,
  output logic                 framing_error
);

  // ---------------------------------------------------------------------------
  // Input register, edge 0
  // ---------------------------------------------------------------------------

  logic [66:0] in_data;
  logic        in_valid;

  always_ff @(posedge clk) begin
    in_data <= ln_rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ln_rx_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Word lock, edge 1
  // ---------------------------------------------------------------------------

  logic word_locked;

  rx_word_lock u_word_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_valid   (in_valid),
    .header       (in_data[65:64]),
    .locked       (word_locked),
    .slip         (ln_rx_slip),
    .header_error (header_error),
    .lock_lost    (lock_lost)
  );

  // ---------------------------------------------------------------------------
  // Decoder and descrambler, edge 1
  // ---------------------------------------------------------------------------

  logic [63:0] rx_keystream;
  logic [63:0] raw_word;
  logic [63:0] dec_word;
  logic        dec_valid;
  logic        dec_ctrl;
  logic        dec_not_data;
  logic        dec_invalid;
  logic        dec_sync;
  logic        dec_scram;
  logic        dec_write;
  logic [5:0]  dec_addr;
  logic [5:0]  next_addr;
  logic        dec_clock;
  logic        tracking;
  logic        word_start;
  logic        expect_sync;
  logic        expect_scram;
  logic        expect_first;
  logic        expect_payload;
  logic        expect_diag;

  assign raw_word = in_data[63:0] ^ {64{in_data[66]}};

  clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (dec_clock)
  );

  // Synchronization and scrambler state words travel unscrambled. Only
  // header 01 makes a data word in the deskew buffer: a damaged header turns
  // a data word into a control word that fails CRC24, so its packet ends with
  // an error instead of carrying the word as good data.
  always_ff @(posedge dec_clock) begin
    dec_word     <= (tracking && (expect_sync || expect_scram)) ? raw_word : raw_word ^ rx_keystream;
    dec_ctrl     <= in_data[65:64] == HEADER_CONTROL;
    dec_not_data <= in_data[65:64] != HEADER_DATA;
    dec_invalid  <= in_data[65] == in_data[64];
    dec_sync     <= in_data[65:64] == HEADER_CONTROL && raw_word == SYNC_WORD;
    dec_scram    <= in_data[65:64] == HEADER_CONTROL && raw_word[63:58] == SCRAM_TYPE;
    dec_addr     <= expect_first ? 6'd0 : next_addr;
  end

  // The write strobe and its report copy come from separate flops so that
  // one sits at the macro and one at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid    <= 1'b0;
      dec_write    <= 1'b0;
      write_report <= 1'b0;
      first_report <= 1'b0;
    end else begin
      dec_valid    <= in_valid;
      dec_write    <= in_valid && locked && expect_payload;
      write_report <= in_valid && locked && expect_payload;
      first_report <= in_valid && locked && expect_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Deskew write, edge 2
  // ---------------------------------------------------------------------------

  // A word with header 00 or 11 is stored with bit 63 clear, so the deframer
  // takes none of its fields. Its bits could otherwise act as a burst control
  // word and move the rest of the packet to another channel.
  assign deskew_write = dec_write;
  assign deskew_addr  = dec_addr;
  assign deskew_data  = {dec_word[63] & !dec_invalid, dec_word[62:0]};
  assign deskew_ctrl  = dec_not_data;

  always_ff @(posedge clk) begin
    if (dec_write) begin
      next_addr <= dec_addr + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Metaframe lock, edge 2
  // ---------------------------------------------------------------------------

  rx_framing u_framing (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_mfl        (cfg_mfl),
    .word_locked    (word_locked),
    .word_valid     (dec_valid),
    .word_sync      (dec_sync),
    .word_ctrl      (dec_ctrl),
    .word_type      (dec_word[63:58]),
    .tracking       (tracking),
    .locked         (locked),
    .word_start     (word_start),
    .expect_sync    (expect_sync),
    .expect_scram   (expect_scram),
    .expect_first   (expect_first),
    .expect_payload (expect_payload),
    .expect_diag    (expect_diag),
    .framing_error  (framing_error)
  );

  // ---------------------------------------------------------------------------
  // Descrambler state
  // ---------------------------------------------------------------------------

  // Each word advances the state at edge 1. A scrambler state word then
  // reloads it at edge 2 with the received state advanced over that word.
  // Comparing the states after the word is the same test as comparing them
  // before it, because the step is one to one.
  logic [57:0] rx_state;
  logic [57:0] received_state;
  logic        state_load;
  logic        state_clock;

  assign state_load = dec_valid && tracking && expect_scram && dec_scram;

  scrambler_step u_keystream (
    .state     (rx_state),
    .keystream (rx_keystream)
  );

  scrambler_step #(
    .WIDTH (58)
  ) u_received (
    .state     (dec_word[57:0]),
    .keystream (received_state)
  );

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (in_valid | state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    rx_state <= state_load ? received_state : rx_keystream[57:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scram_mismatch <= 1'b0;
    end else begin
      scram_mismatch <= state_load && locked && received_state != rx_state;
    end
  end

  // ---------------------------------------------------------------------------
  // CRC32 check, edges 2 to 4
  // ---------------------------------------------------------------------------

  logic [63:0] crc_word;
  logic [63:0] crc_word_held;
  logic        crc_step;
  logic        crc_restart;
  logic        crc_check;
  logic        crc_compare;
  logic [31:0] crc;
  logic [31:0] crc_after_word;
  logic [31:0] received_crc;
  logic        crc_word_clock;
  logic        crc_clock;
  logic        diag_clock;
  logic        diag_load;

  always_comb begin
    crc_word = dec_word;
    if (expect_scram) begin
      crc_word[57:0] = '0;
    end
    if (expect_diag) begin
      crc_word[31:0] = '0;
    end
  end

  clock_gate u_crc_word_gate (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_word_clock)
  );

  always_ff @(posedge crc_word_clock) begin
    crc_word_held <= crc_word;
  end

  crc32_word u_crc (
    .crc      (crc_restart ? 32'hFFFF_FFFF : crc),
    .data     (crc_word_held),
    .crc_next (crc_after_word)
  );

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_step),
    .test_enable (scan_en),
    .gated_clk   (crc_clock)
  );

  always_ff @(posedge crc_clock) begin
    crc <= crc_after_word;
  end

  // Field and mask of the diagnostic word
  assign diag_load = dec_valid && expect_diag;

  clock_gate u_diag_gate (
    .clk         (clk),
    .enable      (diag_load),
    .test_enable (scan_en),
    .gated_clk   (diag_clock)
  );

  always_ff @(posedge diag_clock) begin
    received_crc  <= dec_word[31:0];
    announce_mask <= dec_word[57 -: NUM_LANES];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_step       <= 1'b0;
      crc_restart    <= 1'b0;
      crc_check      <= 1'b0;
      crc_compare    <= 1'b0;
      announce_valid <= 1'b0;
      crc_error      <= 1'b0;
    end else begin
      crc_step       <= dec_valid;
      crc_restart    <= dec_valid && word_start;
      crc_check      <= diag_load && locked;
      crc_compare    <= crc_check;
      announce_valid <= crc_compare && crc == ~received_crc;
      crc_error      <= crc_compare && crc != ~received_crc;
    end
  end

endmodule
