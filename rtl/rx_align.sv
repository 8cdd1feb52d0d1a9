// -----------------------------------------------------------------------------
// rx_align.sv : reference lane search and deskew row reads
// -----------------------------------------------------------------------------

module rx_align
  import ilkn_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Deskew write reports and lock from the quads
  input  logic [NUM_LANES-1:0]                  tq_rx_wr,
  input  logic [NUM_LANES-1:0]                  tq_rx_wr_first,
  input  logic [NUM_LANES-1:0]                  tq_rx_locked,
  input  logic [NUM_QUADS*NUM_LANES-1:0]        tq_rx_mask,
  input  logic [NUM_QUADS-1:0]                  tq_rx_mask_valid,

  // Metaframe length and LANE_AHEAD clears from the registers
  input  logic [13:0]                           cfg_mfl,
  input  logic [NUM_LANES-1:0]                  lane_ahead_clear,

  // Row reads
  output logic [NUM_LANES-1:0]                  tq_rx_rd_en,
  output logic [NUM_QUADS*DESKEW_ADDR_BITS-1:0] tq_rx_rd_addr,
  output logic [SEGMENTS-1:0]                   row_valid,

  // Status
  output logic                                  aligned,
  output logic [NUM_LANES-1:0]                  lane_locked,
  output logic [NUM_LANES-1:0]                  rx_mask,
  output logic [NUM_LANES-1:0]                  align_set,
  output logic [NUM_LANES-1:0]                  lane_ahead
);

  localparam int                    COUNT_BITS  = 6;
  localparam int                    WINDOW_BITS = $clog2(CADENCE_CYCLES + 1);
  localparam logic [COUNT_BITS-1:0] COUNT_FULL  = '1;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    OBSERVE,
    WAIT_FIRST,
    READ
  } state_t;

  // ---------------------------------------------------------------------------
  // Transport registers
  // ---------------------------------------------------------------------------
  logic [NUM_LANES-1:0]                write;
  logic [NUM_LANES-1:0]                first;
  logic [NUM_QUADS-1:0][NUM_LANES-1:0] announced;
  logic [NUM_QUADS-1:0]                announced_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write           <= '0;
      first           <= '0;
      lane_locked     <= '0;
      announced_valid <= '0;
    end else begin
      write           <= tq_rx_wr;
      first           <= tq_rx_wr_first;
      lane_locked     <= tq_rx_locked;
      announced_valid <= tq_rx_mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    announced <= tq_rx_mask;
  end

  // ---------------------------------------------------------------------------
  // Announced mask
  // ---------------------------------------------------------------------------
  // Any quad's announcement will do, because every lane carries the same mask
  // and each one has passed its CRC32. A mask is confirmed when one quad
  // reports it twice with no other mask reported in between, which shows that
  // the far end has it in use.
  logic [NUM_LANES-1:0] mask_next;
  logic [NUM_QUADS-1:0] fresh;
  logic [NUM_QUADS-1:0] same;
  logic [NUM_LANES-1:0] report;
  logic [NUM_QUADS-1:0] report_quads;
  logic                 report_new;
  logic [NUM_QUADS-1:0] reported;
  logic                 confirmed;

  always_comb begin
    report = mask_next;
    for (int q = NUM_QUADS - 1; q >= 0; q--) begin
      fresh[q] = announced_valid[q] & (announced[q] != '0);
      same[q]  = announced[q] == mask_next;
      if (fresh[q]) begin
        report = announced[q];
      end
    end
  end

  // Every quad that reports the new mask in this edge has reported it once
  always_comb begin
    for (int q = 0; q < NUM_QUADS; q++) begin
      report_quads[q] = fresh[q] & (announced[q] == report);
    end
  end

  assign report_new = |(fresh & ~same);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_next <= '1;
      reported  <= '0;
      confirmed <= 1'b0;
    end else if (report_new) begin
      mask_next <= report;
      reported  <= report_quads;
      confirmed <= 1'b0;
    end else begin
      reported  <= reported | (fresh & same);
      confirmed <= confirmed | (|(fresh & same & reported));
    end
  end

  // ---------------------------------------------------------------------------
  // Write counts since each lane's first payload word
  // ---------------------------------------------------------------------------
  state_t                               state;
  logic [NUM_LANES-1:0]                 member;
  logic [NUM_LANES-1:0]                 candidate;
  logic [NUM_LANES-1:0]                 seen;
  logic [NUM_LANES-1:0][COUNT_BITS-1:0] count;
  logic [NUM_LANES-1:0]                 full;
  logic [NUM_LANES-1:0]                 seen_next;
  logic [NUM_LANES-1:0][COUNT_BITS-1:0] count_next;
  logic                                 all_seen;
  logic                                 count_overflow;
  logic                                 lock_lost;

  always_comb begin
    all_seen       = 1'b1;
    count_overflow = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      full[l]       = count[l] == COUNT_FULL;
      seen_next[l]  = seen[l];
      count_next[l] = count[l];
      if (first[l] && (!seen[l] || full[l])) begin
        seen_next[l]  = 1'b1;
        count_next[l] = COUNT_BITS'(1);
      end else if (seen[l] && write[l] && !full[l]) begin
        count_next[l] = count[l] + COUNT_BITS'(1);
      end
      if (candidate[l]) begin
        all_seen = all_seen & seen_next[l];
      end
      if (candidate[l]) begin
        count_overflow = count_overflow | (count_next[l] == COUNT_FULL);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference lane
  // ---------------------------------------------------------------------------
  // Over one cadence period the latest enabled lane never has more writes
  // than any other enabled lane. The lowest such lane becomes the reference.
  // The minimum is followed one edge behind the counts, which moves the window
  // but not its length. The reference is kept one-hot, because NUM_LANES need
  // not be a power of two and an index could then select past the last lane.
  logic [COUNT_BITS-1:0]  minimum;
  logic [NUM_LANES-1:0]   at_minimum;
  logic [NUM_LANES-1:0]   one_above;
  logic [NUM_LANES-1:0]   ahead;
  logic [NUM_LANES-1:0]   behind;
  logic [NUM_LANES-1:0]   lagging;
  logic                   minimum_held;
  logic [WINDOW_BITS-1:0] window;
  logic [NUM_LANES-1:0]   reference;
  logic [NUM_LANES-1:0]   latest;

  assign candidate = member & rx_mask;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      at_minimum[l] = candidate[l] & (count[l] == minimum);
      one_above[l]  = candidate[l] & (count[l] == minimum + COUNT_BITS'(1));
    end
  end

  assign minimum_held = |at_minimum;

  // A disabled lane that writes a row after the enabled lanes could not be
  // read with them, so it leaves the search and its enable forces a new one
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      behind[l] = (count[l] < minimum) | (!minimum_held & (count[l] == minimum));
    end
  end

  always_comb begin
    latest = NUM_LANES'(1);
    for (int l = NUM_LANES - 1; l >= 0; l--) begin
      if (candidate[l] && !ahead[l]) begin
        latest    = '0;
        latest[l] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment state
  // ---------------------------------------------------------------------------
  // Every lane enabled in the mask in use must be locked and must have taken
  // part in the reference search. The reference lane must stay locked even
  // after a mask switch has disabled it, because its writes time every read.
  assign lock_lost = |(rx_mask & ~(lane_locked & member))
                   | ((state == READ) & |(reference & ~lane_locked));

  // Before alignment a confirmed mask replaces RX_MASK and restarts the
  // search, so that a lane which the far end has disabled and which never
  // locks cannot hold the link down.
  logic mask_restart;

  assign mask_restart = (state != READ) & confirmed & (mask_next != rx_mask);

  logic reference_write;
  logic reference_first;

  assign reference_first = |(first & reference);
  assign reference_write = |(write & reference) & ((state == READ) | ((state == WAIT_FIRST) & reference_first));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if ((state != IDLE && lock_lost) || mask_restart) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!(|(rx_mask & ~lane_locked))) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (all_seen && !count_overflow) begin
            state <= OBSERVE;
          end
        end
        OBSERVE: begin
          if (window == '0) begin
            state <= WAIT_FIRST;
          end
        end
        WAIT_FIRST: begin
          if (reference_write) begin
            state <= READ;
          end
        end
        // READ holds until a lane is lost
        default: begin
        end
      endcase
    end
  end

  // A full count shows that the lane's first payload word came one metaframe
  // before the latest lane's, because a metaframe has at least 124 payload
  // words and the lanes are less than 62 words apart. Such a lane counts
  // again from its next first payload word, and the window waits for an edge
  // after which no enabled lane's count is full. A disabled
  // lane whose count is still full at the first edge of the window is too
  // far ahead of the enabled lanes or behind them, so it leaves the search. A
  // lane that loses lock leaves the search for good, because it may relock at
  // another word.
  logic                 window_first;
  logic [NUM_LANES-1:0] stranded;

  assign window_first = (state == OBSERVE) & (window == WINDOW_BITS'(CADENCE_CYCLES));
  assign stranded     = {NUM_LANES{window_first}} & full & ~first & ~rx_mask;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      member <= lane_locked;
      seen   <= '0;
      count  <= '0;
    end else begin
      member <= member & lane_locked & ~(lagging & ~rx_mask) & ~stranded;
      seen   <= seen_next & member;
      count  <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      lagging <= '0;
    end else if (state == OBSERVE) begin
      lagging <= lagging | behind;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH) begin
      minimum <= COUNT_BITS'(1);
      ahead   <= '0;
      window  <= WINDOW_BITS'(CADENCE_CYCLES);
    end else if (state == OBSERVE) begin
      minimum <= minimum_held ? minimum : minimum + COUNT_BITS'(1);
      ahead   <= ahead | (candidate & ~(minimum_held ? at_minimum : one_above));
      window  <= window - WINDOW_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (state == OBSERVE && window == '0) begin
      reference <= latest;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes ahead of the skew tolerance
  // ---------------------------------------------------------------------------
  // First payload words are grouped into rounds, each closed once every
  // candidate has written one. A lane whose count is full when its round
  // closes is 62 words or more ahead of the round's latest lane. A round
  // still open after half a metaframe did not start after the largest gap
  // between the lanes, so it is dropped. Half a metaframe is 2.68 x MF_LEN
  // cycles, taken as 43/16 x MF_LEN. The limit is registered, because MF_LEN
  // comes from the registers at the far end of the block.
  localparam int ROUND_BITS = 15;

  logic [ROUND_BITS-1:0] round_limit;

  always_ff @(posedge clk) begin
    round_limit <= {cfg_mfl, 1'b0} + ROUND_BITS'(cfg_mfl[13:1]) + ROUND_BITS'(cfg_mfl[13:3])
                 + ROUND_BITS'(cfg_mfl[13:4]);
  end

  logic                  searching;
  logic                  round_open;
  logic [NUM_LANES-1:0]  round_seen;
  logic [ROUND_BITS-1:0] round_cycles;
  logic [NUM_LANES-1:0]  round_first;
  logic [NUM_LANES-1:0]  round_seen_next;
  logic [NUM_LANES-1:0]  round_filled;
  logic                  round_closing;
  logic                  round_expired;
  logic [NUM_LANES-1:0]  lane_ahead_set;

  assign searching       = state == SEARCH;
  assign round_first     = first & candidate;
  assign round_seen_next = round_seen | round_first;
  assign round_closing   = (round_open | (|round_first)) & ((round_seen_next & candidate) == candidate);
  assign round_expired   = round_open & (round_cycles >= round_limit);

  // A seen lane's count is full after this edge if it is full and does not
  // restart, or if it writes its 63rd word now
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      round_filled[l] = round_open & round_seen[l] & candidate[l]
                      & ((full[l] & ~first[l]) | (write[l] & (count[l] == COUNT_FULL - COUNT_BITS'(1))));
    end
  end

  assign lane_ahead_set = (searching & round_closing & ~round_expired) ? round_filled : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || !searching || round_closing || round_expired) begin
      round_open   <= 1'b0;
      round_seen   <= '0;
      round_cycles <= '0;
    end else if (round_open || (|round_first)) begin
      round_open   <= 1'b1;
      round_seen   <= round_seen_next;
      round_cycles <= round_cycles + ROUND_BITS'(1);
    end
  end

  // A set wins over a clear of the same bit at one edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ahead <= '0;
    end else begin
      lane_ahead <= (lane_ahead & ~lane_ahead_clear) | lane_ahead_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Row reads
  // ---------------------------------------------------------------------------
  // Lane l reads the row floor(l/4) edges after lanes 0 to 3, which read two
  // edges after the reference lane's write, so that its word always leaves in
  // segment l mod 4 of cycle floor(l/4). The address restarts at 0 with the
  // first payload word of every metaframe.
  localparam int ADDR_STAGES = LANES_PER_QUAD * (NUM_QUADS - 1) / SEGMENTS + 1;

  logic [NUM_LANES-1:0]                         read;
  logic [ADDR_STAGES-1:0][DESKEW_ADDR_BITS-1:0] read_addr;
  logic [SEGMENTS-1:0]                          row_mask;
  logic [SEGMENTS-1:0]                          row_mask_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= '0;
    end else begin
      read <= {read[NUM_LANES-SEGMENTS-1:0], {SEGMENTS{reference_write}}};
    end
  end

  always_ff @(posedge clk) begin
    if (reference_write) begin
      read_addr[0] <= reference_first ? '0 : read_addr[0] + DESKEW_ADDR_BITS'(1);
    end
    for (int c = 1; c < ADDR_STAGES; c++) begin
      read_addr[c] <= read_addr[c-1];
    end
  end

  // A quad whose lanes span two cycles of the row reads in both with the
  // address of its first cycle. That address stands for five edges or more,
  // because the reference lane writes its rows at least five edges apart.
  always_comb begin
    tq_rx_rd_en = read;
    for (int q = 0; q < NUM_QUADS; q++) begin
      tq_rx_rd_addr[q*DESKEW_ADDR_BITS +: DESKEW_ADDR_BITS] = read_addr[LANES_PER_QUAD * q / SEGMENTS];
    end
  end

  // Mask switch at the first payload row, or a confirmed mask before
  // alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_mask <= '1;
    end else if ((reference_write && reference_first) || mask_restart) begin
      rx_mask <= mask_next;
    end
  end

  // Segment valid bits follow the read data: quad register, then transport
  always_comb begin
    row_mask = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      row_mask[l % SEGMENTS] = row_mask[l % SEGMENTS] | (read[l] & rx_mask[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_mask_read <= '0;
      row_valid     <= '0;
    end else begin
      row_mask_read <= row_mask;
      row_valid     <= row_mask_read;
    end
  end

  assign aligned = (state == READ);

  // Lanes that the mask may enable without a new search
  assign align_set = member & {NUM_LANES{aligned}};

endmodule
