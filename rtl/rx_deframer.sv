// -----------------------------------------------------------------------------
// rx_deframer.sv : receive control words, CRC24, channel and calendar
// -----------------------------------------------------------------------------

module rx_deframer
  import ilkn_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Destriped rows
  input  logic                               aligned,
  input  logic [SEGMENTS-1:0]                seg_valid,
  input  logic [SEGMENTS-1:0]                seg_ctrl,
  input  logic [SEGMENTS*64-1:0]             seg_word,

  // Receive user bus
  output logic [SEGMENTS-1:0]                us_rx_valid,
  output logic [SEGMENTS*64-1:0]             us_rx_data,
  output logic [SEGMENTS*CHANNEL_BITS-1:0]   us_rx_chan,
  output logic [SEGMENTS-1:0]                us_rx_sop,
  output logic [SEGMENTS-1:0]                us_rx_eop,
  output logic [SEGMENTS*3-1:0]              us_rx_bytes,
  output logic [SEGMENTS-1:0]                us_rx_err,

  // Far end's calendar and error count
  output logic [NUM_CHANNELS-1:0]            far_xon,
  output logic [FAIL_COUNT_BITS-1:0]         crc24_fail_count
);

  // A control word carries 16 calendar entries from a multiple of 16, so its
  // entry i always names channel i mod 8 and the calendar position is not
  // needed. Entry c + 8 is the later of the two that name channel c.
  localparam int CAL_FIRST = 55;

  typedef logic [SEGMENTS-1:0][63:0]             words_t;
  typedef logic [SEGMENTS-1:0][CHANNEL_BITS-1:0] channels_t;
  typedef logic [SEGMENTS-1:0][NUM_CHANNELS-1:0] channel_sets_t;

  // ---------------------------------------------------------------------------
  // CRC24
  // ---------------------------------------------------------------------------
  logic [SEGMENTS-1:0] crc_bad;

  crc24_check u_crc24_check (
    .clk      (clk),
    .in_valid (seg_valid),
    .in_ctrl  (seg_ctrl),
    .in_word  (seg_word),
    .crc_bad  (crc_bad)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: input copy beside the CRC terms
  // ---------------------------------------------------------------------------
  logic [SEGMENTS-1:0] valid1;
  logic [SEGMENTS-1:0] ctrl1;
  words_t              word1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= '0;
      ctrl1  <= '0;
    end else begin
      valid1 <= seg_valid;
      ctrl1  <= seg_valid & seg_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    word1 <= seg_word;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: channel tracking in stream order
  // ---------------------------------------------------------------------------
  // The stream is taken up at the first burst control word after alignment:
  // words before it are dropped and that word's CRC24 is not checked. A
  // control word with bit 63 clear carries no field.
  logic                    synced;
  logic [CHANNEL_BITS-1:0] channel;
  logic [SEGMENTS-1:0]     synced_before;
  channels_t               channel_before;
  logic                    synced_next;
  logic [CHANNEL_BITS-1:0] channel_next;

  always_comb begin
    synced_next  = synced;
    channel_next = channel;
    for (int s = 0; s < SEGMENTS; s++) begin
      synced_before[s]  = synced_next;
      channel_before[s] = channel_next;
      if (ctrl1[s] && word1[s][63] && word1[s][62]) begin
        synced_next  = 1'b1;
        channel_next = word1[s][32 +: CHANNEL_BITS];
      end
    end
  end

  logic [SEGMENTS-1:0] valid2;
  logic [SEGMENTS-1:0] ctrl2;
  logic [SEGMENTS-1:0] synced2;
  logic                aligned2;
  channels_t           channel2;
  words_t              word2;

  always_ff @(posedge clk) begin
    if (!rst_n || !aligned) begin
      synced  <= 1'b0;
      channel <= '0;
    end else begin
      synced  <= synced_next;
      channel <= channel_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2   <= '0;
      ctrl2    <= '0;
      synced2  <= '0;
      aligned2 <= 1'b0;
    end else begin
      valid2   <= valid1;
      ctrl2    <= ctrl1;
      synced2  <= synced_before & {SEGMENTS{aligned}};
      aligned2 <= aligned;
    end
  end

  always_ff @(posedge clk) begin
    channel2 <= channel_before;
    word2    <= word1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: markers and packet error bookkeeping
  // ---------------------------------------------------------------------------
  // A failed CRC24 marks the packet of the data before the control word and,
  // for a burst control word, the packet that follows. An end marker clears its
  // channel's mark and a start marker clears the mark of the new channel. The
  // masks below let stage 4 apply a cycle's four updates in one step.
  logic [SEGMENTS-1:0]                 data3_next;
  logic [SEGMENTS-1:0]                 check3_next;
  logic [SEGMENTS-1:0]                 malformed3_next;
  logic [SEGMENTS-1:0]                 sop3_next;
  logic [SEGMENTS-1:0]                 eop3_next;
  logic [SEGMENTS-1:0]                 eop_error3_next;
  logic [SEGMENTS-1:0][2:0]            bytes3_next;
  channels_t                           chan3_next;
  channel_sets_t                       current_set;
  channel_sets_t                       clear_set;
  channel_sets_t                       mark_set;
  channel_sets_t                       flag_select;
  logic [SEGMENTS-1:0][SEGMENTS-1:0]   mark_hits_end;
  channel_sets_t                       mark_survives;
  logic [NUM_CHANNELS-1:0]             keep_all;

  always_comb begin
    for (int t = 0; t < SEGMENTS; t++) begin
      logic                    burst;
      logic                    fielded;
      logic [3:0]              format;
      logic [CHANNEL_BITS-1:0] next;
      logic [NUM_CHANNELS-1:0] next_set;

      burst  = ctrl2[t] & word2[t][63] & word2[t][62];
      format = word2[t][60:57];
      next   = word2[t][32 +: CHANNEL_BITS];

      data3_next[t]      = valid2[t] & ~ctrl2[t] & synced2[t];
      check3_next[t]     = ctrl2[t] & synced2[t];
      fielded            = check3_next[t] & word2[t][63];
      malformed3_next[t] = check3_next[t] & ~word2[t][63];
      sop3_next[t]       = burst & word2[t][61] & aligned2;
      eop3_next[t]       = fielded & (format[3] | (format == 4'b0001));
      eop_error3_next[t] = fielded & (format == 4'b0001);
      bytes3_next[t]     = (fielded & format[3]) ? format[2:0] : 3'd0;

      if (data3_next[t] || (eop3_next[t] && !burst)) begin
        chan3_next[t] = channel2[t];
      end else if (burst && (sop3_next[t] || eop3_next[t])) begin
        chan3_next[t] = next;
      end else begin
        chan3_next[t] = '0;
      end

      current_set[t] = NUM_CHANNELS'(1) << channel2[t];
      next_set       = burst ? NUM_CHANNELS'(1) << next : '0;
      clear_set[t]   = (eop3_next[t] ? current_set[t] : '0) | (sop3_next[t] ? next_set : '0);
      mark_set[t]    = check3_next[t] ? (next_set | (eop3_next[t] ? '0 : current_set[t])) : '0;
    end

    // Mark of the ending packet's channel as it stood before each end marker
    for (int t = 0; t < SEGMENTS; t++) begin
      flag_select[t] = current_set[t];
      for (int u = 0; u < t; u++) begin
        flag_select[t] = flag_select[t] & ~clear_set[u];
      end
    end

    // A failure at u reaches the end marker at t
    for (int t = 0; t < SEGMENTS; t++) begin
      for (int u = 0; u < SEGMENTS; u++) begin
        logic [NUM_CHANNELS-1:0] reach;
        reach = current_set[t] & mark_set[u];
        for (int x = u + 1; x < t; x++) begin
          reach = reach & ~clear_set[x];
        end
        mark_hits_end[u][t] = (u < t) & (|reach);
      end
    end

    // A failure at u is still marked at the end of the cycle
    keep_all = '1;
    for (int u = SEGMENTS - 1; u >= 0; u--) begin
      mark_survives[u] = mark_set[u] & keep_all;
      keep_all         = keep_all & ~clear_set[u];
    end
  end

  logic [SEGMENTS-1:0]               data3;
  logic [SEGMENTS-1:0]               check3;
  logic [SEGMENTS-1:0]               malformed3;
  logic [SEGMENTS-1:0]               sop3;
  logic [SEGMENTS-1:0]               eop3;
  logic [SEGMENTS-1:0]               eop_error3;
  logic [SEGMENTS-1:0][2:0]          bytes3;
  channels_t                         chan3;
  channel_sets_t                     flag_select3;
  logic [SEGMENTS-1:0][SEGMENTS-1:0] mark_hits_end3;
  channel_sets_t                     mark_survives3;
  logic [NUM_CHANNELS-1:0]           keep_all3;
  words_t                            word3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data3      <= '0;
      check3     <= '0;
      malformed3 <= '0;
      sop3       <= '0;
      eop3       <= '0;
    end else begin
      data3      <= data3_next;
      check3     <= check3_next;
      malformed3 <= malformed3_next;
      sop3       <= sop3_next;
      eop3       <= eop3_next;
    end
  end

  always_ff @(posedge clk) begin
    eop_error3     <= eop_error3_next;
    bytes3         <= bytes3_next;
    chan3          <= chan3_next;
    flag_select3   <= flag_select;
    mark_hits_end3 <= mark_hits_end;
    mark_survives3 <= mark_survives;
    keep_all3      <= keep_all;
    word3          <= word2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: CRC24 result, packet errors, calendar and output registers
  // ---------------------------------------------------------------------------
  logic [SEGMENTS-1:0]     fail;
  logic [SEGMENTS-1:0]     packet_error;
  logic [NUM_CHANNELS-1:0] flag;
  logic [NUM_CHANNELS-1:0] flag_next;
  logic [NUM_CHANNELS-1:0] far_xon_next;

  logic [FAIL_COUNT_BITS-1:0] fail_count;

  // A control word with bit 63 clear counts as a CRC24 failure
  assign fail = (check3 & crc_bad) | malformed3;

  always_comb begin
    fail_count = '0;
    for (int t = 0; t < SEGMENTS; t++) begin
      fail_count = fail_count + FAIL_COUNT_BITS'(fail[t]);
    end
  end

  always_comb begin
    flag_next    = flag & keep_all3;
    far_xon_next = far_xon;
    for (int t = 0; t < SEGMENTS; t++) begin
      packet_error[t] = eop_error3[t] | fail[t] | (|(flag & flag_select3[t]));
      for (int u = 0; u < t; u++) begin
        packet_error[t] = packet_error[t] | (fail[u] & mark_hits_end3[u][t]);
      end
      if (fail[t]) begin
        flag_next = flag_next | mark_survives3[t];
      end
      if (check3[t] && !fail[t]) begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          far_xon_next[c] = word3[t][CAL_FIRST - NUM_CHANNELS - c];
        end
      end
    end
  end

  // The far end's channels count as on until its calendar is received
  always_ff @(posedge clk) begin
    if (!rst_n || !aligned) begin
      flag    <= '0;
      far_xon <= '1;
    end else begin
      flag    <= flag_next;
      far_xon <= far_xon_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      us_rx_valid      <= '0;
      us_rx_sop        <= '0;
      us_rx_eop        <= '0;
      us_rx_err        <= '0;
      crc24_fail_count <= '0;
    end else begin
      us_rx_valid      <= data3;
      us_rx_sop        <= sop3;
      us_rx_eop        <= eop3;
      us_rx_err        <= eop3 & packet_error;
      crc24_fail_count <= fail_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      us_rx_data  <= '0;
      us_rx_chan  <= '0;
      us_rx_bytes <= '0;
    end else begin
      for (int t = 0; t < SEGMENTS; t++) begin
        us_rx_data[t*64 +: 64]                     <= data3[t] ? word3[t] : 64'h0;
        us_rx_chan[t*CHANNEL_BITS +: CHANNEL_BITS] <= chan3[t];
        us_rx_bytes[t*3 +: 3]                      <= bytes3[t];
      end
    end
  end

endmodule
