// -----------------------------------------------------------------------------
// gearbox.sv : lane loopback with skew, cadence phase and bit slip
// -----------------------------------------------------------------------------

module gearbox
  import ilkn_ref_pkg::*;
(
  input  logic                   clk,
  input  longint                 cycle,
  input  logic [LANES-1:0]       tx_valid,
  input  logic [LANES-1:0][66:0] tx_line,
  input  logic [LANES-1:0][2:0]  tx_kind,
  input  logic [LANES-1:0][63:0] tx_clear,
  input  logic [LANES-1:0][31:0] tx_count,
  output logic [67*LANES-1:0]    ln_rx_data,
  output logic [LANES-1:0]       ln_rx_valid,
  input  logic [LANES-1:0]       ln_rx_slip,
  output int                     errors
);

  localparam int DEPTH   = 128;
  localparam int HISTORY = 256;

  // Settings per lane
  int   skew        [LANES];
  int   phase       [LANES];
  int   bit_offset  [LANES];
  logic cut         [LANES];
  logic allow_underflow;
  logic connected;

  // Serial stream between the transmit and receive sides
  logic [66:0] ring_line   [LANES][DEPTH];
  logic [31:0] ring_count  [LANES][DEPTH];
  logic        ring_header [LANES][DEPTH];
  logic        ring_sync   [LANES][DEPTH];
  logic        ring_broken [LANES][DEPTH];
  int          head       [LANES];
  int          fill       [LANES];
  logic        running    [LANES];

  // Receive edge of every transmitted word that arrives on a word boundary
  longint      sample_edge  [LANES][HISTORY];
  logic [31:0] sample_count [LANES][HISTORY];

  // Faults waiting for their word
  int          flip_bit      [LANES];
  int          diag_bit      [LANES];
  int          header_faults [LANES];
  int          header_gap    [LANES];
  int          header_wait   [LANES];
  int          flips_done    [LANES];
  int          diag_done     [LANES];
  int          headers_done  [LANES];
  int          scram_bit     [LANES];
  int          scram_done    [LANES];
  int          skip_bit      [LANES];
  int          skip_done     [LANES];
  logic        data_header   [LANES];
  logic [63:0] data_pattern  [LANES];
  logic [63:0] data_value    [LANES];
  int          data_done     [LANES];
  logic [63:0] data_damaged  [LANES];
  int          sync_faults   [LANES];
  logic [31:0] sync_pattern  [LANES];
  int          syncs_done    [LANES];

  // Synchronization slots presented on a word boundary, and the number of
  // them at the last damaged one
  int          syncs_seen        [LANES];
  int          broken_syncs_seen [LANES];
  int          last_broken_sync  [LANES];

  // Calendar entries changed in every burst and idle control word, with or
  // without the matching change of its CRC24
  logic [15:0] calendar_flip [LANES];
  logic        calendar_crc;

  // Receive edge of every damaged sync header, oldest first
  longint      header_edges  [LANES][$];

  logic [CADENCE_CYCLES-1:0] cadence;

  initial begin
    errors          = 0;
    allow_underflow = 1'b0;
    connected       = 1'b1;
    cadence         = '0;
    for (int k = 0; k < CADENCE_WORDS; k++) cadence[(CADENCE_CYCLES * k) / CADENCE_WORDS] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane]          = 0;
      phase[lane]         = 0;
      bit_offset[lane]    = 0;
      cut[lane]           = 1'b0;
      head[lane]          = 0;
      fill[lane]          = 0;
      running[lane]       = 1'b0;
      flip_bit[lane]      = -1;
      diag_bit[lane]      = -1;
      header_faults[lane] = 0;
      header_gap[lane]    = 1;
      header_wait[lane]   = 0;
      flips_done[lane]    = 0;
      diag_done[lane]     = 0;
      headers_done[lane]  = 0;
      scram_bit[lane]     = -1;
      scram_done[lane]    = 0;
      skip_bit[lane]      = -1;
      skip_done[lane]     = 0;
      data_header[lane]   = 1'b0;
      data_done[lane]     = 0;
      sync_faults[lane]       = 0;
      sync_pattern[lane]      = '0;
      syncs_done[lane]        = 0;
      syncs_seen[lane]        = 0;
      broken_syncs_seen[lane] = 0;
      last_broken_sync[lane]  = 0;
      calendar_flip[lane] = '0;
      for (int i = 0; i < HISTORY; i++) begin
        sample_edge[lane][i]  = -1;
        sample_count[lane][i] = '1;
      end
    end
    calendar_crc = 1'b1;
    ln_rx_valid  = '0;
    ln_rx_data   = '0;
  end

  // ---------------------------------------------------------------------------
  // Settings and faults, called by the test number
  // ---------------------------------------------------------------------------

  task automatic configure(int lane, int lane_skew, int lane_phase, int lane_offset);
    skew[lane]       = lane_skew;
    phase[lane]      = lane_phase % CADENCE_CYCLES;
    bit_offset[lane] = lane_offset % 67;
  endtask

  task automatic flip_data(int lane, int bit_number);
    flip_bit[lane] = bit_number;
  endtask

  task automatic flip_diag(int lane, int bit_number);
    diag_bit[lane] = bit_number;
  endtask

  task automatic flip_scram(int lane, int bit_number);
    scram_bit[lane] = bit_number;
  endtask

  task automatic flip_skip(int lane, int bit_number);
    skip_bit[lane] = bit_number;
  endtask

  // The next data word of the lane gets header 00, and the bits under
  // pattern take those of value in clear
  task automatic break_data_header(int lane, logic [63:0] pattern = '0, logic [63:0] value = '0);
    data_header[lane]  = 1'b1;
    data_pattern[lane] = pattern;
    data_value[lane]   = value;
  endtask

  task automatic break_headers(int lane, int faults, int spacing, int delay = 0);
    header_faults[lane] = faults;
    header_gap[lane]    = spacing;
    header_wait[lane]   = delay;
  endtask

  // Bit 0 flipped in the next synchronization words of the lane, or in
  // those of them that the pattern marks, first word in bit 0
  task automatic break_syncs(int lane, int words, logic [31:0] pattern = '1);
    sync_faults[lane]  = words;
    sync_pattern[lane] = pattern;
  endtask

  // Edge at which the receiver sampled transmitted word number count of a
  // lane, or -1 when that word was not presented on a word boundary
  function automatic longint rx_edge(int lane, logic [31:0] count);
    if (sample_count[lane][count % HISTORY] != count) return -1;
    return sample_edge[lane][count % HISTORY];
  endfunction

  function automatic int lane_fill(int lane);
    return fill[lane];
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit side stores the word with any fault applied, then the receive
  // side presents 25 words in 134 cycles from the lane's own phase
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    ln_rx_valid <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [66:0]  line;
      logic [133:0] pair;
      logic         slot;

      // Faults
      if (tx_valid[lane]) begin
        line = tx_line[lane];
        if (tx_kind[lane] == KIND_PAYLOAD && line[65:64] == HEADER_DATA && flip_bit[lane] >= 0) begin
          line[flip_bit[lane]] = ~line[flip_bit[lane]];
          flip_bit[lane]       = -1;
          flips_done[lane]     = flips_done[lane] + 1;
        end
        if (tx_kind[lane] == KIND_SCRAM && scram_bit[lane] >= 0) begin
          line[scram_bit[lane]] = ~line[scram_bit[lane]];
          scram_bit[lane]       = -1;
          scram_done[lane]      = scram_done[lane] + 1;
        end
        if (tx_kind[lane] == KIND_SKIP && skip_bit[lane] >= 0) begin
          line[skip_bit[lane]] = ~line[skip_bit[lane]];
          skip_bit[lane]       = -1;
          skip_done[lane]      = skip_done[lane] + 1;
        end
        if (tx_kind[lane] == KIND_PAYLOAD && line[65:64] == HEADER_DATA && data_header[lane]) begin
          line[65:64]        = 2'b00;
          line[63:0]         = line[63:0] ^ ((tx_clear[lane] ^ data_value[lane]) & data_pattern[lane]);
          data_header[lane]  = 1'b0;
          data_damaged[lane] = tx_clear[lane];
          data_done[lane]    = data_done[lane] + 1;
        end

        // The scrambler is additive and the inversion covers all payload
        // bits, so a bit flipped on the line flips the same bit in clear
        if (tx_kind[lane] == KIND_PAYLOAD && line[65:64] == HEADER_CONTROL && tx_clear[lane][63] &&
            calendar_flip[lane] != '0) begin
          logic [63:0] change;
          change = {8'd0, calendar_flip[lane], 40'd0};
          if (calendar_crc) change[23:0] = crc24_update(24'd0, change);
          line[63:0] = line[63:0] ^ change;
        end
        if (tx_kind[lane] == KIND_SYNC && sync_faults[lane] > 0) begin
          if (sync_pattern[lane][0]) begin
            line[0]          = ~line[0];
            syncs_done[lane] = syncs_done[lane] + 1;
          end
          sync_pattern[lane] = sync_pattern[lane] >> 1;
          sync_faults[lane]  = sync_faults[lane] - 1;
        end
        if (tx_kind[lane] == KIND_DIAG && diag_bit[lane] >= 0) begin
          line[diag_bit[lane]] = ~line[diag_bit[lane]];
          diag_bit[lane]       = -1;
          diag_done[lane]      = diag_done[lane] + 1;
        end
        if (tx_kind[lane] == KIND_PAYLOAD && header_faults[lane] > 0) begin
          if (header_wait[lane] == 0) begin
            line[65:64]         = headers_done[lane] % 2 ? 2'b11 : 2'b00;
            header_faults[lane] = header_faults[lane] - 1;
            headers_done[lane]  = headers_done[lane] + 1;
            header_wait[lane]   = header_gap[lane] - 1;
          end else begin
            header_wait[lane] = header_wait[lane] - 1;
          end
        end

        // Store, unless the line is cut
        if (!connected || cut[lane]) begin
          fill[lane] = 0;
        end else if (fill[lane] == DEPTH) begin
          errors++;
          $display("ERROR cycle %0d lane %0d: gearbox overflow", cycle, lane);
        end else begin
          ring_line[lane][(head[lane] + fill[lane]) % DEPTH]  = line;
          ring_count[lane][(head[lane] + fill[lane]) % DEPTH] = tx_count[lane];
          ring_header[lane][(head[lane] + fill[lane]) % DEPTH] = line[65:64] == 2'b00 || line[65:64] == 2'b11;
          ring_sync[lane][(head[lane] + fill[lane]) % DEPTH]   = tx_kind[lane] == KIND_SYNC;
          ring_broken[lane][(head[lane] + fill[lane]) % DEPTH] = tx_kind[lane] == KIND_SYNC && line != tx_line[lane];
          fill[lane] = fill[lane] + 1;
        end
      end

      // Slip of one bit; a full word of slips drops that word
      if (ln_rx_slip[lane]) begin
        bit_offset[lane] = bit_offset[lane] + 1;
        if (bit_offset[lane] == 67) begin
          bit_offset[lane] = 0;
          if (fill[lane] > 0) begin
            head[lane] = (head[lane] + 1) % DEPTH;
            fill[lane] = fill[lane] - 1;
          end
        end
      end

      // Present
      // One word of margin, because the receive phase may take two words
      // within one transmit gap
      if (!running[lane] && connected && fill[lane] >= skew[lane] + 3) running[lane] = 1'b1;
      if (!connected || cut[lane]) running[lane] = 1'b0;
      slot = cadence[32'((cycle + 1 + 2 * CADENCE_CYCLES - phase[lane]) % CADENCE_CYCLES)];
      if (running[lane] && slot) begin
        if (fill[lane] < (bit_offset[lane] == 0 ? 1 : 2)) begin
          running[lane] = 1'b0;
          if (!allow_underflow) begin
            errors++;
            $display("ERROR cycle %0d lane %0d: gearbox underflow", cycle, lane);
          end
        end else begin
          pair = {ring_line[lane][head[lane]], ring_line[lane][(head[lane] + 1) % DEPTH]};
          ln_rx_data[67*lane +: 67] <= pair[133 - bit_offset[lane] -: 67];
          ln_rx_valid[lane]         <= 1'b1;
          if (bit_offset[lane] == 0 && ring_header[lane][head[lane]]) header_edges[lane].push_back(cycle + 1);
          if (bit_offset[lane] == 0 && ring_sync[lane][head[lane]]) begin
            syncs_seen[lane] = syncs_seen[lane] + 1;
            if (ring_broken[lane][head[lane]]) begin
              broken_syncs_seen[lane] = broken_syncs_seen[lane] + 1;
              last_broken_sync[lane]  = syncs_seen[lane];
            end
          end
          if (bit_offset[lane] == 0) begin
            sample_edge[lane][ring_count[lane][head[lane]] % HISTORY]  = cycle + 1;
            sample_count[lane][ring_count[lane][head[lane]] % HISTORY] = ring_count[lane][head[lane]];
          end
          head[lane] = (head[lane] + 1) % DEPTH;
          fill[lane] = fill[lane] - 1;
        end
      end
    end
  end

endmodule
