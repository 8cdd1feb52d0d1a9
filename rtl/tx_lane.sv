// -----------------------------------------------------------------------------
// tx_lane.sv : transmit lane, metaframe, scrambler and encoder
// -----------------------------------------------------------------------------

module tx_lane
  import ilkn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [4:0]           lane_index,
  input  logic [63:0]          tx_word,
  input  logic                 tx_ctrl,
  input  logic                 tx_load,
  input  logic                 tx_slot,
  input  logic [2:0]           tx_kind,
  input  logic [NUM_LANES-1:0] mask_next,
  input  logic                 link_up,
  input  logic                 lane_locked,
  output logic [66:0]          ln_tx_data,
  output logic                 ln_tx_valid
);

  localparam logic [6:0] HALF_WORD = 7'd32;

  // Ones per byte in the scrambler stage, summed in the encoder stage.
  // Framing words are counted in the gap before their slot.
  function automatic logic [31:0] byte_ones(logic [63:0] word);
    logic [31:0] counts;
    for (int b = 0; b < 8; b++) begin
      counts[4*b +: 4] = 4'(word[8*b])   + 4'(word[8*b+1]) + 4'(word[8*b+2]) + 4'(word[8*b+3])
                       + 4'(word[8*b+4]) + 4'(word[8*b+5]) + 4'(word[8*b+6]) + 4'(word[8*b+7]);
    end
    return counts;
  endfunction

  function automatic logic [6:0] word_ones(logic [31:0] counts);
    logic [4:0] pairs [4];
    logic [5:0] quads [2];
    for (int p = 0; p < 4; p++) begin
      pairs[p] = 5'(counts[8*p +: 4]) + 5'(counts[8*p+4 +: 4]);
    end
    for (int q = 0; q < 2; q++) begin
      quads[q] = 6'(pairs[2*q]) + 6'(pairs[2*q+1]);
    end
    return 7'(quads[0]) + 7'(quads[1]);
  endfunction

  // ---------------------------------------------------------------------------
  // Scrambler state
  // ---------------------------------------------------------------------------

  logic [57:0] lane_seed;
  logic [63:0] seed_keystream;
  logic [57:0] scrambler_state;
  logic [63:0] keystream;
  logic [63:0] keystream_following;
  logic        scrambler_clock;

  assign lane_seed = SCRAMBLER_SEED ^ (58'(lane_index) << 8);

  scrambler_step u_seed_step (
    .state     (lane_seed),
    .keystream (seed_keystream)
  );

  scrambler_step u_step (
    .state     (keystream[57:0]),
    .keystream (keystream_following)
  );

  clock_gate u_scrambler_gate (
    .clk         (clk),
    .enable      (tx_slot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scrambler_clock)
  );

  // Every slot advances the state by one word, framing slots included
  always_ff @(posedge scrambler_clock) begin
    if (!rst_n) begin
      scrambler_state <= lane_seed;
      keystream       <= seed_keystream;
    end else begin
      scrambler_state <= keystream[57:0];
      keystream       <= keystream_following;
    end
  end

  // ---------------------------------------------------------------------------
  // Holding register
  // ---------------------------------------------------------------------------

  // Loaded straight from the pins, because the word arrives late from the top
  logic [63:0] hold_word;
  logic        hold_ctrl;
  logic        hold_clock;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (tx_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_word <= tx_word;
    hold_ctrl <= tx_ctrl;
  end

  // ---------------------------------------------------------------------------
  // Diagnostic word fields and CRC32
  // ---------------------------------------------------------------------------

  localparam int PAD_BITS = 24 - NUM_LANES;

  logic [31:0] crc;
  logic [31:0] crc_after_word;
  logic [31:0] crc_after_sync;
  logic [31:0] crc_after_diag;
  logic [63:0] crc_word;
  logic        crc_step;
  logic        crc_restart;
  logic [63:0] diag_fields;
  logic [63:0] diag_plain;
  logic [31:0] diag_crc;
  logic [NUM_LANES+1:0] diag_status;
  logic        crc_clock;
  logic        diag_clock;

  crc32_word u_crc (
    .crc      (crc),
    .data     (crc_word),
    .crc_next (crc_after_word)
  );

  // Every metaframe restarts on the sync word, so its CRC is a constant and
  // the restart selects after the XOR tree rather than ahead of it
  crc32_word u_sync_crc (
    .crc      (32'hFFFF_FFFF),
    .data     (SYNC_WORD),
    .crc_next (crc_after_sync)
  );

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_step),
    .test_enable (scan_en),
    .gated_clk   (crc_clock)
  );

  always_ff @(posedge crc_clock) begin
    crc <= crc_restart ? crc_after_sync : crc_after_word;
  end

  // Status and CRC of the diagnostic word are taken two edges after each
  // slot, when the CRC of the previous word is complete, and held until the
  // next slot. Its ones are counted at the edge after.
  assign diag_fields = {DIAG_TYPE, mask_next, {PAD_BITS{1'b0}}, lane_locked, link_up, 32'b0};

  crc32_word u_diag_crc (
    .crc      (crc),
    .data     (diag_fields),
    .crc_next (crc_after_diag)
  );

  clock_gate u_diag_gate (
    .clk         (clk),
    .enable      (ln_tx_valid),
    .test_enable (scan_en),
    .gated_clk   (diag_clock)
  );

  always_ff @(posedge diag_clock) begin
    diag_status <= {mask_next, lane_locked, link_up};
    diag_crc    <= ~crc_after_diag;
  end

  assign diag_plain = {DIAG_TYPE, diag_status[NUM_LANES+1:2], {PAD_BITS{1'b0}}, diag_status[1:0], diag_crc};

  // ---------------------------------------------------------------------------
  // Framing word candidates and ones counts
  // ---------------------------------------------------------------------------

  localparam logic [31:0] SYNC_BYTE_ONES = byte_ones(SYNC_WORD);

  logic [63:0] scram_word;
  logic [63:0] skip_word;
  logic [63:0] diag_word;
  logic [31:0] scram_byte_ones;
  logic [31:0] skip_byte_ones;
  logic [31:0] diag_byte_ones;

  assign scram_word = {SCRAM_TYPE, scrambler_state};
  assign skip_word  = SKIP_WORD ^ keystream;
  assign diag_word  = diag_plain ^ keystream;

  always_ff @(posedge clk) begin
    scram_byte_ones <= byte_ones(scram_word);
    skip_byte_ones  <= byte_ones(skip_word);
    diag_byte_ones  <= byte_ones(diag_word);
  end

  // ---------------------------------------------------------------------------
  // Scrambler stage, edge X
  // ---------------------------------------------------------------------------

  logic [63:0] stage_word;
  logic [1:0]  stage_header;
  logic [31:0] stage_byte_ones;
  logic        stage_valid;
  logic        stage_clock;
  logic [63:0] payload_word;

  assign payload_word = hold_word ^ keystream;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (tx_slot),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_header <= HEADER_CONTROL;
    case (tx_kind)
      KIND_SYNC: begin
        stage_word      <= SYNC_WORD;
        stage_byte_ones <= SYNC_BYTE_ONES;
        crc_word        <= SYNC_WORD;
      end
      KIND_SCRAM: begin
        stage_word      <= scram_word;
        stage_byte_ones <= scram_byte_ones;
        crc_word        <= {SCRAM_TYPE, 58'b0};
      end
      KIND_SKIP: begin
        stage_word      <= skip_word;
        stage_byte_ones <= skip_byte_ones;
        crc_word        <= SKIP_WORD;
      end
      KIND_DIAG: begin
        stage_word      <= diag_word;
        stage_byte_ones <= diag_byte_ones;
        crc_word        <= '0;
      end
      default: begin
        stage_word      <= payload_word;
        stage_byte_ones <= byte_ones(payload_word);
        stage_header    <= hold_ctrl ? HEADER_CONTROL : HEADER_DATA;
        crc_word        <= hold_word;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      crc_step    <= 1'b0;
      crc_restart <= 1'b0;
    end else begin
      stage_valid <= tx_slot;
      crc_step    <= tx_slot && tx_kind != KIND_DIAG;
      crc_restart <= tx_slot && tx_kind == KIND_SYNC;
    end
  end

  // ---------------------------------------------------------------------------
  // Encoder and output register, edge X+1
  // ---------------------------------------------------------------------------

  logic signed [9:0] disparity;
  logic [6:0]        stage_ones;
  logic              invert;
  logic [6:0]        sent_ones;
  logic              sent_invert;
  logic              output_clock;

  assign stage_ones = word_ones(stage_byte_ones);
  assign invert     = (disparity > 0 && stage_ones > HALF_WORD)
                   || (disparity < 0 && stage_ones < HALF_WORD);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      ln_tx_data  <= '0;
      sent_ones   <= '0;
      sent_invert <= 1'b0;
    end else begin
      ln_tx_data  <= {invert, stage_header, stage_word ^ {64{invert}}};
      sent_ones   <= stage_ones;
      sent_invert <= invert;
    end
  end

  // ---------------------------------------------------------------------------
  // Running disparity, edge X+2
  // ---------------------------------------------------------------------------

  // Over the 67 sent bits the header is balanced, so a word of payload
  // disparity w adds w - 1, or 1 - w when it was inverted.
  logic signed [9:0] word_disparity;

  assign word_disparity = 10'(sent_ones) * 10'sd2 - 10'sd65;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_tx_valid <= 1'b0;
      disparity   <= '0;
    end else begin
      ln_tx_valid <= stage_valid;
      if (ln_tx_valid) begin
        disparity <= sent_invert ? disparity - word_disparity : disparity + word_disparity;
      end
    end
  end

endmodule
