// -----------------------------------------------------------------------------
// rx_align_tb.sv : unit testbench of the receive alignment
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rx_align_tb;

  import ilkn_pkg::*;

  localparam int     LANES      = NUM_LANES;
  localparam int     QUADS      = NUM_QUADS;
  localparam int     DEPTH      = 1 << DESKEW_ADDR_BITS;
  localparam int     ROW_CYCLES = (LANES + SEGMENTS - 1) / SEGMENTS;
  localparam longint NEVER      = 64'h0FFF_FFFF_FFFF_FFFF;

  // Lane delays are counted in units of 1/25 cycle, so a word is 134 units
  localparam longint WORD  = CADENCE_CYCLES;
  localparam longint CYCLE = CADENCE_WORDS;

  localparam logic [LANES-1:0] ALL_LANES = '1;

  // First lane of the last quad
  localparam int LAST_QUAD_LANE = LANES - LANES_PER_QUAD;

  // ---------------------------------------------------------------------------
  // Clock, reset and device under test
  // ---------------------------------------------------------------------------

  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint now   = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) now <= now + 1;

  logic [LANES-1:0]                  tq_rx_wr         = '0;
  logic [LANES-1:0]                  tq_rx_wr_first   = '0;
  logic [LANES-1:0]                  tq_rx_locked     = '0;
  logic [QUADS*LANES-1:0]            tq_rx_mask       = '0;
  logic [QUADS-1:0]                  tq_rx_mask_valid = '0;
  logic [LANES-1:0]                  tq_rx_rd_en;
  logic [QUADS*DESKEW_ADDR_BITS-1:0] tq_rx_rd_addr;
  logic [SEGMENTS-1:0]               row_valid;
  logic                              aligned;
  logic [LANES-1:0]                  lane_locked;
  logic [LANES-1:0]                  rx_mask;
  logic [LANES-1:0]                  align_set;
  logic [LANES-1:0]                  lane_ahead_clear = '0;
  logic [LANES-1:0]                  lane_ahead;
  int                                mfl = 128;

  rx_align dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tq_rx_wr         (tq_rx_wr),
    .tq_rx_wr_first   (tq_rx_wr_first),
    .tq_rx_locked     (tq_rx_locked),
    .tq_rx_mask       (tq_rx_mask),
    .tq_rx_mask_valid (tq_rx_mask_valid),
    .cfg_mfl          (14'(mfl)),
    .lane_ahead_clear (lane_ahead_clear),
    .tq_rx_rd_en      (tq_rx_rd_en),
    .tq_rx_rd_addr    (tq_rx_rd_addr),
    .row_valid        (row_valid),
    .aligned          (aligned),
    .lane_locked      (lane_locked),
    .rx_mask          (rx_mask),
    .align_set        (align_set),
    .lane_ahead       (lane_ahead)
  );

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  string case_name = "start";
  string failed_cases = "";
  int    errors      = 0;
  int    case_errors = 0;

  task automatic fail(string message);
    errors++;
    case_errors++;
    if (errors <= 40) $display("ERROR edge %0d %s: %s", now, case_name, message);
  endtask

  // ---------------------------------------------------------------------------
  // Far end and lanes
  // ---------------------------------------------------------------------------
  // Word k of the far end arrives on lane l at edge
  // origin + floor((134 k + delay[l]) / 25), which gives every lane the
  // 25-in-134 cadence at its own phase and word skew. A lane is locked for
  // the words from lock_word (a synchronization word) up to unlock_word.

  longint origin = 0;

  longint delay       [LANES];
  longint lock_word   [LANES];
  longint unlock_word [LANES];
  longint memory      [LANES][DEPTH];
  logic   armed       [QUADS];

  longint           mask_from  [$];
  logic [LANES-1:0] mask_value [$];

  function automatic longint arrival(int lane, longint word);
    return origin + (WORD * word + delay[lane]) / CYCLE;
  endfunction

  function automatic longint write_edge(int lane, longint word);
    return arrival(lane, word) + 2;
  endfunction

  // Word that arrives at edge e, or -1
  function automatic longint word_at(int lane, longint e);
    longint units = CYCLE * (e - origin) - delay[lane];
    longint word  = units <= 0 ? 0 : (units + WORD - 1) / WORD;
    return arrival(lane, word) == e ? word : -1;
  endfunction

  // First word that arrives after edge e
  function automatic longint word_after(int lane, longint e);
    longint units = CYCLE * (e + 1 - origin) - delay[lane];
    return units <= 0 ? 0 : (units + WORD - 1) / WORD;
  endfunction

  // Edge at which the lane writes its next first payload word after edge e
  function automatic longint next_first(int lane, longint e);
    longint word = word_after(lane, e - 2);
    return write_edge(lane, (word + mfl - 4) / mfl * mfl + 3);
  endfunction

  function automatic int position(longint word);
    return int'(word % mfl);
  endfunction

  function automatic logic payload(longint word);
    return position(word) >= 3 && position(word) <= mfl - 2;
  endfunction

  // Payload rows counted from word 0
  function automatic longint row_of(longint word);
    return (word / mfl) * (mfl - 4) + position(word) - 3;
  endfunction

  function automatic logic locked_for(int lane, longint word);
    return lock_word[lane] >= 0 && word >= lock_word[lane] && word < unlock_word[lane];
  endfunction

  function automatic logic writes(int lane, longint word);
    return locked_for(lane, word) && payload(word);
  endfunction

  function automatic logic locked_at(int lane, longint e);
    if (lock_word[lane] < 0 || arrival(lane, lock_word[lane]) + 2 > e) return 1'b0;
    return unlock_word[lane] == NEVER || arrival(lane, unlock_word[lane]) + 2 > e;
  endfunction

  // Mask that the far end stripes metaframe m with, announced in m - 1
  function automatic logic [LANES-1:0] far_mask(longint metaframe);
    logic [LANES-1:0] value = ALL_LANES;
    foreach (mask_from[i]) if (metaframe >= mask_from[i]) value = mask_value[i];
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Row checks
  // ---------------------------------------------------------------------------
  // A row is checked when STATUS bit 0 still stands in the cycle after its
  // last read. Rows cut by the end of alignment never reach the deframer's
  // second stage (ilkn Specification, section 4.5), so they are not checked.

  longint           row_edge     = -1;
  longint           row_entry    [LANES];
  logic [LANES-1:0] row_mask;
  logic [LANES-1:0] row_set;
  logic [LANES-1:0] mask_before  = '1;
  logic [LANES-1:0] timing_set;
  logic             was_aligned  = 1'b0;
  longint           last_read    = 0;
  logic             stalled      = 1'b0;
  int               episode_rows = 0;
  longint           last_row     = 0;
  int               case_rows    = 0;
  longint           row_latency  [$];
  int               alias_lane   = -1;
  logic [SEGMENTS-1:0] valid_expected [longint];

  function automatic logic [DESKEW_ADDR_BITS-1:0] read_address(int lane);
    return tq_rx_rd_addr[(lane / LANES_PER_QUAD) * DESKEW_ADDR_BITS +: DESKEW_ADDR_BITS];
  endfunction

  task automatic check_row();
    logic [LANES-1:0] checked = row_mask | row_set;
    longint           word    = -1;
    longint           latest  = -1;
    int               last_lane = -1;

    for (int lane = 0; lane < LANES; lane++) begin
      if (checked[lane] && lane != alias_lane && word < 0) word = row_entry[lane];
    end
    if (word < 0) begin
      fail($sformatf("row read at edge %0d holds no written word", row_edge));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      longint expected = lane == alias_lane ? word + mfl : word;
      if (checked[lane] && row_entry[lane] != expected) begin
        fail($sformatf("row read at edge %0d: lane %0d holds word %0d, expected word %0d", row_edge, lane,
                       row_entry[lane], expected));
      end
    end

    // Order of rows
    if (episode_rows == 0) begin
      timing_set = mask_before;
      if (position(word) != 3) fail($sformatf("first row after alignment is word %0d at position %0d", word, position(word)));
    end else if (row_of(word) != last_row + 1) begin
      fail($sformatf("row %0d read after row %0d", row_of(word), last_row));
    end

    // Two edges from the last write of the lanes the search took part in
    for (int lane = 0; lane < LANES; lane++) begin
      longint lane_word = lane == alias_lane ? word + mfl : word;
      if (timing_set[lane] && row_set[lane] && writes(lane, lane_word) && write_edge(lane, lane_word) > latest) begin
        latest    = write_edge(lane, lane_word);
        last_lane = lane;
      end
    end
    if (latest < 0) begin
      fail($sformatf("row of word %0d has no write on the lanes of the search", word));
    end else if (row_edge - latest != 2) begin
      fail($sformatf("row of word %0d read %0d edges after its last write (lane %0d), expected 2",
                     word, row_edge - latest, last_lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      longint lane_word = lane == alias_lane ? word + mfl : word;
      if (checked[lane] && writes(lane, lane_word) && write_edge(lane, lane_word) > row_edge - 2) begin
        fail($sformatf("lane %0d writes word %0d at edge %0d, %0d edges before its read", lane, lane_word,
                       write_edge(lane, lane_word), row_edge - write_edge(lane, lane_word)));
      end
    end
    row_latency.push_back(latest < 0 ? -1 : row_edge - latest);

    // RX_MASK at the first row of a metaframe is the mask announced before it
    if (position(word) == 3 && row_mask != far_mask(word / mfl)) begin
      fail($sformatf("RX_MASK %h at the first row of metaframe %0d, announced %h", row_mask, word / mfl,
                     far_mask(word / mfl)));
    end

    last_row = row_of(word);
    episode_rows++;
    case_rows++;
  endtask

  // ---------------------------------------------------------------------------
  // Quad side of the deskew handshake, evaluated between edges t and t+1
  // ---------------------------------------------------------------------------
  // Reads are taken before the writes of the same edge, because the memory
  // returns the old word then.

  always @(negedge clk) begin
    automatic longint t = now;
    automatic longint read_at = t + 1;

    // Row complete: checked if still aligned. This comes before the reads,
    // because with four read cycles a row can start at the edge after the
    // check and would otherwise overwrite the row that is still unchecked.
    if (row_edge >= 0 && t == row_edge + ROW_CYCLES) begin
      if (aligned) check_row();
      row_edge = -1;
    end

    // Reads sampled at edge t+1
    if (rst_n) begin
      automatic logic row_start = 1'b0;
      for (int lane = 0; lane < SEGMENTS && lane < LANES; lane++) row_start |= tq_rx_rd_en[lane];
      if (row_start) begin
        for (int lane = 0; lane < SEGMENTS && lane < LANES; lane++) begin
          if (!tq_rx_rd_en[lane]) fail($sformatf("lanes 0 to %0d do not read together at edge %0d", SEGMENTS - 1, read_at));
        end
        if (!aligned && !was_aligned) fail($sformatf("row read at edge %0d while not aligned", read_at));
        if (row_edge >= 0 && read_at - row_edge < ROW_CYCLES) fail("row started before the last one was read");
        if (row_edge >= 0 && read_at - row_edge == ROW_CYCLES && aligned) check_row();
        row_edge = read_at;
        row_mask = rx_mask;
        row_set  = align_set;
        for (int c = 0; c < ROW_CYCLES; c++) begin
          automatic logic [SEGMENTS-1:0] segments = '0;
          for (int s = 0; s < SEGMENTS; s++) if (SEGMENTS * c + s < LANES) segments[s] = rx_mask[SEGMENTS * c + s];
          valid_expected[read_at + 1 + c] = segments;
        end
        last_read = t;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        automatic logic due = row_edge >= 0 && read_at == row_edge + lane / SEGMENTS;
        if (tq_rx_rd_en[lane] != due) begin
          fail($sformatf("lane %0d read enable %0d at edge %0d, row read from edge %0d", lane, tq_rx_rd_en[lane],
                         read_at, row_edge));
        end
        if (due) row_entry[lane] = memory[lane][read_address(lane)];
      end
    end

    // Segment valid bits follow the read data
    begin
      automatic logic [SEGMENTS-1:0] expected = valid_expected.exists(t) ? valid_expected[t] : '0;
      if (rst_n && row_valid !== expected) fail($sformatf("row_valid %b, expected %b", row_valid, expected));
      valid_expected.delete(t);
    end

    // Alignment episodes and reads while aligned
    if (aligned && !was_aligned) begin
      episode_rows = 0;
      last_read    = t;
      stalled      = 1'b0;
    end
    if (aligned && t - last_read > 32 && !stalled) begin
      fail($sformatf("aligned, but no row read for %0d edges", t - last_read));
      stalled = 1'b1;
    end
    was_aligned = aligned;
    mask_before = rx_mask;

    // lane_locked is tq_rx_locked one edge later
    if (rst_n && lane_locked !== tq_rx_locked) fail($sformatf("lane_locked %h, tq_rx_locked %h", lane_locked, tq_rx_locked));

    // Writes at edge t+1 of the words that arrived at t-1, and the lock
    // bits as registered at edge t
    for (int lane = 0; lane < LANES; lane++) begin
      automatic longint word = word_at(lane, t - 1);
      automatic logic   write = word >= 0 && writes(lane, word);
      tq_rx_wr[lane]       = write;
      tq_rx_wr_first[lane] = write && position(word) == 3;
      if (write) memory[lane][(position(word) - 3) % DEPTH] = word;
      if (write && position(word) == 3) armed[lane / LANES_PER_QUAD] = 1'b1;
      tq_rx_locked[lane] = locked_at(lane, t);
    end

    // Mask reports from edge 5 of the first diagnostic word of the quad
    for (int q = 0; q < QUADS; q++) begin
      tq_rx_mask_valid[q] = 1'b0;
      if (armed[q]) begin
        for (int i = 0; i < LANES_PER_QUAD; i++) begin
          automatic int     lane = LANES_PER_QUAD * q + i;
          automatic longint word = word_at(lane, t - 5);
          if (!tq_rx_mask_valid[q] && word >= 0 && position(word) == mfl - 1 && locked_for(lane, word)) begin
            tq_rx_mask[q*LANES +: LANES] = far_mask(word / mfl + 1);
            tq_rx_mask_valid[q]          = 1'b1;
            armed[q]                     = 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // LANE_AHEAD bits
  // ---------------------------------------------------------------------------
  // A case lists in ahead_allowed the lanes that it puts 62 words or more
  // ahead of the latest enabled lane. Any other bit fails, once per case.

  logic [LANES-1:0] ahead_allowed  = '0;
  logic             ahead_reported = 1'b0;

  always @(negedge clk) begin
    if (rst_n && (lane_ahead & ~ahead_allowed) !== '0 && !ahead_reported) begin
      fail($sformatf("LANE_AHEAD %h, only %h may be set", lane_ahead, ahead_allowed));
      ahead_reported = 1'b1;
    end
  end

  // Edges after which an open round is dropped
  function automatic longint round_limit(int length);
    return 43 * length / 16;
  endfunction

  // ---------------------------------------------------------------------------
  // LANE_AHEAD model
  // ---------------------------------------------------------------------------
  // The register is predicted from the ports at every edge. The hub sees the
  // quads' writes through one transport register, so they count one edge
  // after their write edge. Only the SEARCH state and the search set are
  // taken from inside the design.

  logic [LANES-1:0] model_write    = '0;
  logic [LANES-1:0] model_first    = '0;
  int               model_count    [LANES];
  longint           model_limit    = 0;
  logic             round_open     = 1'b0;
  longint           round_age      = 0;
  logic [LANES-1:0] round_seen     = '0;
  logic [LANES-1:0] model_ahead    = '0;
  logic             model_reported = 1'b0;

  always @(posedge clk) begin
    automatic logic             searching = dut.state == dut.SEARCH;
    automatic logic [LANES-1:0] lanes     = dut.member & rx_mask;
    automatic logic [LANES-1:0] arriving  = model_first & lanes;
    automatic logic [LANES-1:0] full      = '0;
    automatic logic [LANES-1:0] set       = '0;

    // Writes since each lane's first payload word
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) model_count[lane] = 0;
      else if (model_first[lane]) model_count[lane] = 1;
      else if (model_write[lane] && model_count[lane] > 0 && model_count[lane] < 63) model_count[lane]++;
      full[lane] = model_count[lane] == 63;
    end

    // Rounds
    if (!rst_n || !searching) begin
      round_open = 1'b0;
    end else begin
      if (round_open) begin
        round_age++;
        round_seen |= arriving;
      end else if (arriving != '0) begin
        round_open = 1'b1;
        round_age  = 0;
        round_seen = arriving;
      end
      if (round_open && round_age >= model_limit) begin
        round_open = 1'b0;
      end else if (round_open && (lanes & ~round_seen) == '0) begin
        set        = round_seen & full;
        round_open = 1'b0;
      end
    end

    // Register, clear and set at one edge
    model_ahead = rst_n ? (model_ahead & ~lane_ahead_clear) | set : '0;

    // Transport register and round limit
    model_write = rst_n ? tq_rx_wr : '0;
    model_first = rst_n ? tq_rx_wr_first : '0;
    model_limit = round_limit(mfl);
  end

  always @(negedge clk) begin
    if (lane_ahead !== model_ahead && !model_reported) begin
      fail($sformatf("LANE_AHEAD %h, the rules give %h", lane_ahead, model_ahead));
      model_reported = 1'b1;
    end
  end

  task automatic wait_ahead(int lane, longint timeout, string what);
    longint start = now;
    while (!lane_ahead[lane] && now - start < timeout) @(negedge clk);
    if (lane_ahead !== lane_bit(lane)) begin
      fail($sformatf("%s: LANE_AHEAD %h, expected %h within %0d edges", what, lane_ahead, lane_bit(lane), timeout));
    end
  endtask

  task automatic pulse_clear(logic [LANES-1:0] lanes);
    lane_ahead_clear = lanes;
    @(negedge clk);
    lane_ahead_clear = '0;
  endtask

  // The clear stands over the close of a round that sets the bit. The bit
  // must fall at the first edge, rise at the closing edge and fall again at
  // the next.
  task automatic clear_over_set(int lane, longint timeout);
    longint start;

    lane_ahead_clear = ALL_LANES;
    @(negedge clk);
    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h one edge after a clear of every bit", lane_ahead));

    start = now;
    while (!lane_ahead[lane] && now - start < timeout) @(negedge clk);
    if (lane_ahead !== lane_bit(lane)) begin
      fail($sformatf("LANE_AHEAD %h with the clear held over a round, expected %h at its close", lane_ahead,
                     lane_bit(lane)));
    end else begin
      @(negedge clk);
      if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h one edge after a set under a held clear", lane_ahead));
    end
    lane_ahead_clear = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Case helpers
  // ---------------------------------------------------------------------------

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint random_below(longint limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return longint'(random_state[62:16] % 47'(limit));
  endfunction

  task automatic wait_edges(longint count);
    repeat (count) @(negedge clk);
  endtask

  string case_title;

  task automatic start_case(string name, string title, int length);
    rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      delay[lane]       = 0;
      lock_word[lane]   = -1;
      unlock_word[lane] = NEVER;
      for (int a = 0; a < DEPTH; a++) memory[lane][a] = -1;
    end
    for (int q = 0; q < QUADS; q++) armed[q] = 1'b1;
    mask_from.delete();
    mask_value.delete();
    row_latency.delete();
    wait_edges(4);

    // A row read just before the reset leaves segment valid bits due after it
    valid_expected.delete();
    row_edge    = -1;
    case_name   = name;
    case_title  = title;
    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h in reset", lane_ahead));
    lane_ahead_clear = '0;
    ahead_allowed    = '0;
    ahead_reported   = 1'b0;
    model_reported   = 1'b0;
    alias_lane  = -1;
    case_errors = 0;
    case_rows   = 0;
    mfl         = length;
    origin      = now + 20;
    rst_n       = 1'b1;
  endtask

  task automatic end_case(int rows_needed);
    if (case_rows < rows_needed) fail($sformatf("%0d rows checked, at least %0d needed", case_rows, rows_needed));
    if ((lane_ahead & ~ahead_allowed) !== '0 && !ahead_reported) begin
      fail($sformatf("LANE_AHEAD %h at the end, only %h may be set", lane_ahead, ahead_allowed));
    end
    if (lane_ahead !== model_ahead && !model_reported) begin
      fail($sformatf("LANE_AHEAD %h at the end, the rules give %h", lane_ahead, model_ahead));
    end
    $display("CASE %s %s: %s, MFL %0d, %0d rows checked, %0d errors", case_name, case_errors ? "FAIL" : "PASS",
             case_title, mfl, case_rows, case_errors);
    if (case_errors) failed_cases = {failed_cases, " ", case_name};
  endtask

  // Every listed lane locks at the synchronization word of one metaframe,
  // the first that no lane has reached yet
  task automatic lock_lanes(logic [LANES-1:0] lanes);
    longint metaframe = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        longint next = (word_after(lane, now + 4) + mfl - 1) / mfl;
        if (next > metaframe) metaframe = next;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        lock_word[lane]   = metaframe * mfl;
        unlock_word[lane] = NEVER;
      end
    end
  endtask

  task automatic unlock_lane(int lane);
    unlock_word[lane] = word_after(lane, now + 4);
    while (tq_rx_locked[lane]) @(negedge clk);
    wait_edges(10);
  endtask

  // Lock again at the next synchronization word with a new delay
  task automatic relock_lane(int lane, longint lane_delay);
    lock_word[lane]   = -1;
    unlock_word[lane] = NEVER;
    delay[lane]       = lane_delay;
    lock_lanes(ALL_LANES & (LANES'(1) << lane));
    while (!tq_rx_locked[lane]) @(negedge clk);
  endtask

  // The far end stripes with a new mask from the second metaframe that no
  // lane has started yet, and announces it in the one before. Returns that
  // metaframe.
  task automatic far_end_mask(logic [LANES-1:0] mask, output longint metaframe);
    metaframe = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word_after(lane, now) / mfl > metaframe) metaframe = word_after(lane, now) / mfl;
    end
    metaframe += 2;
    mask_from.push_back(metaframe);
    mask_value.push_back(mask);
  endtask

  task automatic wait_aligned(logic level, longint timeout, string what);
    longint start = now;
    while (aligned !== level && now - start < timeout) @(negedge clk);
    if (aligned !== level) fail($sformatf("%s: STATUS bit 0 not %0d within %0d edges", what, level, timeout));
  endtask

  task automatic wait_rows(int rows);
    longint start  = now;
    int     target = case_rows + rows;
    while (case_rows < target && now - start < 4 * rows * 6 + 20 * mfl) @(negedge clk);
    if (case_rows < target) fail($sformatf("only %0d of %0d rows read", case_rows - target + rows, rows));
  endtask

  task automatic wait_mask(logic [LANES-1:0] mask, string what);
    longint start = now;
    while (rx_mask !== mask && now - start < 4 * mfl * 6) @(negedge clk);
    if (rx_mask !== mask) fail($sformatf("%s: RX_MASK %h, expected %h", what, rx_mask, mask));
  endtask

  function automatic longint metaframes(int count);
    return longint'(count) * mfl * CADENCE_CYCLES / CADENCE_WORDS + 50;
  endfunction

  function automatic logic [LANES-1:0] lane_bit(int lane);
    return LANES'(1) << lane;
  endfunction

  function automatic string lane_range(int first, int last);
    return $sformatf("lanes %0d to %0d", first, last);
  endfunction

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  // Findings 2, 10 and 11: two lanes write their first payload word of the
  // search at the same edge, and one of them writes one edge later on some
  // rows. The other lanes are earlier. A lane given as level writes every
  // row at the same edge as the later one.
  task automatic case_ties(int early, int late, int level);
    longint base  = 3 * WORD + random_below(WORD);
    longint first = 0;
    longint search = 0;
    longint shift;
    int     later = 0;

    start_case($sformatf("ties_%0d_%0d", early, late),
               $sformatf("lanes %0d and %0d level at the first payload write", early, late), 128);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
    delay[early] = base + 5 * WORD;
    delay[late]  = delay[early] + 12;
    if (level >= 0) delay[level] = delay[late];
    lock_lanes(ALL_LANES);

    // Word 3 of the lock metaframe is the first payload word of the search
    // for both lanes. Moving both by less than a cycle puts them level there.
    first = lock_word[early] + 3;
    shift = (5 - (WORD * first + delay[early]) % CYCLE + CYCLE) % CYCLE;
    delay[early] += shift;
    delay[late]  += shift;
    if (level >= 0) delay[level] = delay[late];

    for (int lane = 0; lane < LANES; lane++) begin
      if (arrival(lane, lock_word[lane]) + 4 > search) search = arrival(lane, lock_word[lane]) + 4;
    end
    if (write_edge(early, first) != write_edge(late, first) || write_edge(early, first) < search + 3) begin
      fail($sformatf("no tie: first payload writes at edges %0d and %0d, search from edge %0d",
                     write_edge(early, first), write_edge(late, first), search));
    end
    for (longint word = first; word < first + mfl; word++) begin
      if (payload(word) && write_edge(late, word) == write_edge(early, word) + 1) later++;
    end
    if (later == 0) fail("the later lane never writes after the earlier one");
    $display("NOTE lanes %0d and %0d write the first payload word of the search at edge %0d; lane %0d is one edge later on %0d of the next %0d words",
             early, late, write_edge(early, first), late, later, mfl);

    wait_aligned(1'b1, metaframes(5), "alignment");
    wait_rows(2 * (mfl - 4));
    end_case(2 * (mfl - 4));
  endtask

  // Finding S1: the earliest and the latest lane 62 words apart, less the
  // given delay. Lanes exactly 62 words apart are outside the bound, and the
  // search must not end, as for a lane further ahead. Their round lasts 332
  // or 333 edges, so where that is within the round limit the earliest
  // lane's LANE_AHEAD bit must be set and no other.
  task automatic case_skew(int length, int earliest, int latest, longint less);
    longint base  = random_below(WORD);
    string  exact = less == 0 ? "_exact" : "";
    logic   named = less == 0 && 62 * WORD / CYCLE + 1 < round_limit(length);
    longint start;

    start_case($sformatf("skew_%0d%s", length, exact),
               $sformatf("lanes %0d to %0d 62 words apart, less %0d units", earliest, latest, less), length);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(62 * WORD);
    delay[earliest] = base;
    delay[latest]   = base + 62 * WORD - less;
    if (named) ahead_allowed = lane_bit(earliest);
    lock_lanes(ALL_LANES);
    if (less == 0) begin
      while (tq_rx_locked != ALL_LANES) @(negedge clk);
      start = now;
      while (now - start < metaframes(6) && !aligned) @(negedge clk);
      if (aligned) fail("aligned with lanes exactly 62 words apart");
      if (named && lane_ahead !== lane_bit(earliest)) begin
        fail($sformatf("LANE_AHEAD %h with lane %0d exactly 62 words ahead, expected %h", lane_ahead, earliest,
                       lane_bit(earliest)));
      end
      end_case(0);
    end else begin
      wait_aligned(1'b1, metaframes(5), "alignment");
      wait_rows(mfl + DEPTH);
      end_case(mfl + DEPTH);
    end
  endtask

  // Finding S3: a mask switch disables the reference lane, which then loses
  // lock. Alignment must end and the link align on the other lanes.
  task automatic case_reference_lost();
    int     reference = LANES / 2 + 1;
    longint from;
    longint lost;

    start_case("reference_lost", $sformatf("reference lane %0d disabled, then unlocked", reference), 128);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = WORD + random_below(2 * WORD);
    delay[reference] = 4 * WORD + random_below(CYCLE);
    lock_lanes(ALL_LANES);
    wait_aligned(1'b1, metaframes(5), "first alignment");
    wait_rows(mfl);

    far_end_mask(ALL_LANES & ~lane_bit(reference), from);
    wait_mask(ALL_LANES & ~lane_bit(reference), "reference lane disabled");
    wait_rows(mfl);

    unlock_word[reference] = word_after(reference, now + 4);
    while (tq_rx_locked[reference]) @(negedge clk);
    lost = now;
    wait_aligned(1'b0, 8, "alignment after the reference lane lost lock");
    if (!aligned) $display("NOTE alignment ended %0d edges after tq_rx_locked[%0d] fell", now - lost, reference);
    wait_aligned(1'b1, metaframes(5), "alignment without the reference lane");
    wait_rows(mfl);
    if (align_set[reference]) fail($sformatf("ALIGN_SET keeps lane %0d, which is not locked", reference));
    end_case(3 * mfl - 20);
  endtask

  // Finding S4: a disabled lane writes every row last. The lanes are locked
  // only once the mask without it is confirmed, so that the search runs
  // with it disabled.
  task automatic case_disabled_latest();
    int     disabled = LANES - 3;
    longint from;

    start_case("disabled_latest", $sformatf("disabled lane %0d is the latest", disabled), 128);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = WORD + random_below(2 * WORD);
    delay[disabled] = 6 * WORD + random_below(WORD);
    mask_from.push_back(0);
    mask_value.push_back(ALL_LANES & ~lane_bit(disabled));
    lock_lanes(ALL_LANES & ~lane_bit(0));
    wait_mask(ALL_LANES & ~lane_bit(disabled), "confirmed mask before alignment");
    lock_lanes(lane_bit(0));
    wait_aligned(1'b1, metaframes(5), "alignment with the latest lane disabled");
    wait_rows(mfl);
    if (align_set[disabled]) fail($sformatf("ALIGN_SET keeps lane %0d, which writes after the enabled lanes", disabled));

    far_end_mask(ALL_LANES, from);
    wait_aligned(1'b0, metaframes(4), "alignment after enabling a lane outside the search set");
    wait_aligned(1'b1, metaframes(5), "alignment with every lane");
    wait_rows(mfl);
    end_case(2 * mfl - 20);
  endtask

  // Finding S5: a disabled lane loses lock and locks again one word later,
  // behind the reference lane, then is enabled
  task automatic case_relock_later();
    int     reference = LANES / 2 + 1;
    int     moved     = 2;
    longint from;

    start_case("relock_later", $sformatf("disabled lane %0d locks again one word later", moved), 128);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = WORD + random_below(2 * WORD);
    delay[reference] = 4 * WORD + random_below(CYCLE);
    delay[moved]     = delay[reference] - 12;
    lock_lanes(ALL_LANES);
    wait_aligned(1'b1, metaframes(5), "first alignment");
    wait_rows(mfl);
    if (!align_set[moved]) fail($sformatf("ALIGN_SET lacks lane %0d, which is never later than the reference lane", moved));

    far_end_mask(ALL_LANES & ~lane_bit(moved), from);
    wait_mask(ALL_LANES & ~lane_bit(moved), "lane disabled");
    unlock_lane(moved);
    relock_lane(moved, delay[moved] + WORD);
    wait_edges(10);
    if (!aligned) fail("a disabled lane's loss of lock ended the alignment");
    if (align_set[moved]) fail($sformatf("ALIGN_SET keeps lane %0d after it locked again one word later", moved));
    wait_rows(mfl / 2);

    far_end_mask(ALL_LANES, from);
    wait_aligned(1'b0, metaframes(4), "alignment after enabling a lane that locked again");
    wait_aligned(1'b1, metaframes(5), "alignment with every lane");
    wait_rows(mfl);
    end_case(2 * mfl);
  endtask

  // Finding 18: a lane that was down during the search comes up three words
  // behind and is enabled, then an enabled lane loses lock and locks again
  // one word later
  task automatic case_late_lane();
    int     late   = 4;
    int     slip   = LANES - 6;
    longint latest = 0;
    longint from;

    start_case("late_lane", $sformatf("lane %0d down during the search, enabled later", late), 128);
    for (int lane = 0; lane < LANES; lane++) begin
      delay[lane] = WORD + random_below(2 * WORD);
      if (delay[lane] > latest) latest = delay[lane];
    end
    mask_from.push_back(0);
    mask_value.push_back(ALL_LANES & ~lane_bit(late));
    lock_lanes(ALL_LANES & ~lane_bit(late));
    wait_mask(ALL_LANES & ~lane_bit(late), "confirmed mask without the lane that is down");
    wait_aligned(1'b1, metaframes(5), "alignment without the lane that is down");
    wait_rows(mfl);

    relock_lane(late, latest + 3 * WORD);
    wait_edges(10);
    if (align_set[late]) fail($sformatf("ALIGN_SET has lane %0d, which was down during the search", late));
    far_end_mask(ALL_LANES, from);
    wait_aligned(1'b0, metaframes(4), "alignment after enabling the late lane");
    wait_aligned(1'b1, metaframes(5), "alignment with the late lane");
    wait_rows(mfl);

    unlock_word[slip] = word_after(slip, now + 4);
    while (tq_rx_locked[slip]) @(negedge clk);
    wait_aligned(1'b0, 8, "alignment after an enabled lane lost lock");
    relock_lane(slip, delay[slip] + WORD);
    wait_aligned(1'b1, metaframes(5), "alignment after the lane locked again");
    wait_rows(mfl);
    end_case(3 * mfl - 20);
  endtask

  // Findings P2 and P3: a disabled lane far ahead of the enabled lanes or
  // behind them at MFL 2048. Lane 6 is enabled and 5 words behind the other
  // enabled lanes, and locks last, once the mask is confirmed. The search
  // then starts after the others' first payload word, so they count from the
  // next metaframe while lane 6 and the disabled lane may count from this
  // one. Lane 0, which a search that marks every lane would take, is not the
  // latest.
  task automatic case_disabled_far(int words);
    int     far  = LANES - 1;
    int     last = LANES / 2;
    longint base = 100 * WORD;
    string  side = words < 0 ? "behind" : "ahead";

    start_case($sformatf("disabled_%s_%0d", side, words < 0 ? -words : words),
               $sformatf("disabled lane %0d %0d words %s", far, words < 0 ? -words : words, side), 2048);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(WORD);
    delay[last] = base + 5 * WORD + random_below(CYCLE);
    delay[far]  = delay[last] - words * WORD - random_below(CYCLE);
    mask_from.push_back(0);
    mask_value.push_back(ALL_LANES & ~lane_bit(far));
    lock_lanes(ALL_LANES & ~lane_bit(last));
    wait_mask(ALL_LANES & ~lane_bit(far), "confirmed mask");
    lock_lanes(lane_bit(last));
    wait_aligned(1'b1, metaframes(4), "alignment");
    if (align_set[far]) fail($sformatf("ALIGN_SET keeps lane %0d", far));
    wait_rows(mfl);
    end_case(mfl);
  endtask

  // Finding M5: an enabled lane 70 words ahead of the latest lane at MFL
  // 2048. The search does not end, STATUS bit 0 stays 0 with every lane
  // locked, RX_MASK keeps its value, ALIGN_SET reads 0 and LANE_AHEAD names
  // the lane. Disabling the lane at the far end lets the link align without
  // it, and the bit stays until it is cleared.
  task automatic case_far_ahead();
    int     far  = 5;
    longint base = 80 * WORD;
    longint start;
    longint from;

    start_case("far_ahead", $sformatf("enabled lane %0d 70 words ahead", far), 2048);
    ahead_allowed = lane_bit(far);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
    delay[far] = base - 70 * WORD;
    lock_lanes(ALL_LANES);
    while (tq_rx_locked != ALL_LANES) @(negedge clk);
    start = now;
    while (now - start < metaframes(6) && !aligned) @(negedge clk);
    if (aligned) fail("aligned with a lane 70 words ahead");
    if (lane_locked !== ALL_LANES || rx_mask !== ALL_LANES || align_set !== '0) begin
      fail($sformatf("LANE_LOCK %h, RX_MASK %h, ALIGN_SET %h", lane_locked, rx_mask, align_set));
    end
    if (lane_ahead !== lane_bit(far)) begin
      fail($sformatf("LANE_AHEAD %h before the far end disabled lane %0d, expected %h", lane_ahead, far, lane_bit(far)));
    end

    far_end_mask(ALL_LANES & ~lane_bit(far), from);
    wait_mask(ALL_LANES & ~lane_bit(far), "confirmed mask without the lane ahead");
    wait_aligned(1'b1, metaframes(4), "alignment without the lane ahead");
    if (align_set[far]) fail($sformatf("ALIGN_SET keeps lane %0d", far));
    if (lane_ahead !== lane_bit(far)) fail($sformatf("LANE_AHEAD %h after alignment, expected %h", lane_ahead, lane_bit(far)));

    // Cleared while aligned, the bit must stay clear
    pulse_clear(lane_bit(far));
    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h after a clear of lane %0d", lane_ahead, far));
    ahead_allowed = '0;
    wait_rows(mfl);
    end_case(mfl);
  endtask

  // The same lane at MFL 128 is 58 words behind by its framing, since
  // metaframes carry no number. The link aligns with it one metaframe out
  // of step: its word in every row is that of the next metaframe.
  task automatic case_far_ahead_short();
    int     far  = 5;
    longint base = 80 * WORD;

    start_case("far_ahead_short", $sformatf("enabled lane %0d 70 words ahead", far), 128);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
    delay[far] = base - 70 * WORD;
    alias_lane = far;
    lock_lanes(ALL_LANES);
    wait_aligned(1'b1, metaframes(5), "alignment one metaframe out of step");
    if (align_set !== ALL_LANES) fail($sformatf("ALIGN_SET %h", align_set));
    wait_rows(mfl);
    end_case(mfl);
  endtask

  // A lane 70 words ahead at MFL 256, whose bit is set at every round. A
  // clear of the other bits leaves it, a clear held over a round's close
  // loses to the set, and a clear alone clears it.
  task automatic case_ahead_clear();
    int     far  = LANES - 4;
    longint base = 80 * WORD;

    start_case("ahead_clear", $sformatf("clear and set of lane %0d 70 words ahead", far), 256);
    ahead_allowed = lane_bit(far);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
    delay[far] = base - 70 * WORD;
    lock_lanes(ALL_LANES);
    wait_ahead(far, metaframes(5), "lane 70 words ahead");
    wait_edges(100);
    if (lane_ahead !== lane_bit(far)) fail($sformatf("LANE_AHEAD %h 100 edges after its set", lane_ahead));

    pulse_clear(ALL_LANES & ~lane_bit(far));
    if (lane_ahead !== lane_bit(far)) fail($sformatf("LANE_AHEAD %h after a clear of the other lanes", lane_ahead));

    clear_over_set(far, metaframes(2));

    wait_ahead(far, metaframes(2), "next round after the held clear");
    wait_edges(10);
    pulse_clear(lane_bit(far));
    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h after a clear of lane %0d alone", lane_ahead, far));
    wait_ahead(far, metaframes(2), "next round after the clear");
    end_case(0);
  endtask

  // The highest lane 70 words ahead at MFL 256, named alone at every round.
  // A clear of the other bits leaves its bit and a clear of it alone clears
  // it until the next round. Once the far end disables the lane, the link
  // aligns without it and the bit stays until it is cleared.
  task automatic case_ahead_top();
    int     far  = LANES - 1;
    longint base = 80 * WORD;
    longint from;

    start_case("ahead_top", $sformatf("highest lane %0d 70 words ahead", far), 256);
    ahead_allowed = lane_bit(far);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
    delay[far] = base - 70 * WORD;
    lock_lanes(ALL_LANES);
    wait_ahead(far, metaframes(5), "highest lane 70 words ahead");
    if (aligned) fail($sformatf("aligned with lane %0d 70 words ahead", far));

    pulse_clear(ALL_LANES & ~lane_bit(far));
    if (lane_ahead !== lane_bit(far)) fail($sformatf("LANE_AHEAD %h after a clear of the other lanes", lane_ahead));
    pulse_clear(lane_bit(far));
    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h after a clear of lane %0d", lane_ahead, far));
    wait_ahead(far, metaframes(2), "next round after the clear");

    far_end_mask(ALL_LANES & ~lane_bit(far), from);
    wait_mask(ALL_LANES & ~lane_bit(far), "confirmed mask without the highest lane");
    wait_aligned(1'b1, metaframes(4), "alignment without the highest lane");
    if (align_set[far]) fail($sformatf("ALIGN_SET keeps lane %0d", far));
    if (lane_ahead !== lane_bit(far)) fail($sformatf("LANE_AHEAD %h after alignment, expected %h", lane_ahead, lane_bit(far)));
    pulse_clear(lane_bit(far));
    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h after a clear while aligned", lane_ahead));
    ahead_allowed = '0;
    wait_rows(mfl);
    end_case(mfl);
  endtask

  // An enabled lane 70 words ahead and a disabled lane 140 words ahead at
  // MFL 256. Rounds follow the enabled lanes alone, so the disabled lane is
  // never named and cannot stretch a round past its limit of 128 words.
  task automatic case_ahead_disabled();
    int     far      = 3;
    int     disabled = LANES - 1;
    int     last     = LANES / 2;
    longint base     = 150 * WORD;
    longint start;

    start_case("ahead_disabled", $sformatf("lane %0d 70 words ahead, disabled lane %0d 140 words ahead", far, disabled),
               256);
    ahead_allowed = lane_bit(far);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
    delay[far]      = base - 70 * WORD;
    delay[disabled] = base - 140 * WORD;
    mask_from.push_back(0);
    mask_value.push_back(ALL_LANES & ~lane_bit(disabled));
    lock_lanes(ALL_LANES & ~lane_bit(last));
    wait_mask(ALL_LANES & ~lane_bit(disabled), "confirmed mask");
    lock_lanes(lane_bit(last));
    wait_ahead(far, metaframes(4), "enabled lane 70 words ahead");
    start = now;
    while (now - start < metaframes(3)) @(negedge clk);
    if (lane_ahead !== lane_bit(far)) begin
      fail($sformatf("LANE_AHEAD %h three metaframes on, expected %h", lane_ahead, lane_bit(far)));
    end
    end_case(0);
  endtask

  // Lane 2 ahead of lane N-2 by exactly the round limit at MFL 192, or by
  // one edge less. Every delay is a whole number of cycles, so the lead is
  // the same on every word, and the other lanes lie within 300 edges (56
  // words) of lane N-2. A round that closes at the limit has expired and
  // sets no bit.
  task automatic case_round_limit(longint apart);
    int     early = 2;
    int     late  = LANES - 2;
    longint base  = 120 * CYCLE;
    logic   named = apart < round_limit(192);
    longint start;

    start_case($sformatf("round_limit_%0d", apart),
               $sformatf("lane %0d %0d edges ahead of lane %0d", early, apart, late), 192);
    if (named) ahead_allowed = lane_bit(early);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + CYCLE * (apart - 300 + random_below(300));
    delay[early] = base;
    delay[late]  = base + CYCLE * apart;
    lock_lanes(ALL_LANES);
    while (tq_rx_locked != ALL_LANES) @(negedge clk);
    start = now;
    while (now - start < metaframes(5) && !lane_ahead[early]) @(negedge clk);
    if (named && lane_ahead !== lane_bit(early)) begin
      fail($sformatf("LANE_AHEAD %h with a round of %0d edges, expected %h", lane_ahead, apart, lane_bit(early)));
    end
    if (aligned) fail($sformatf("aligned with lane %0d %0d edges ahead", early, apart));
    end_case(0);
  endtask

  // As ahead_disabled, with bit 3 cleared at each set. The disabled lane
  // writes its first payload word between rounds, 140 words before the
  // latest lane, and opens no round, so the next round sets the bit again
  // one metaframe later.
  task automatic case_round_disabled();
    int     far      = 3;
    int     disabled = LANES - 1;
    int     last     = LANES / 2;
    longint base     = 150 * WORD;

    start_case("round_disabled", $sformatf("lane %0d 70 words ahead, cleared, disabled lane %0d 140 words ahead",
                                           far, disabled), 256);
    ahead_allowed = lane_bit(far);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
    delay[far]      = base - 70 * WORD;
    delay[disabled] = base - 140 * WORD;
    mask_from.push_back(0);
    mask_value.push_back(ALL_LANES & ~lane_bit(disabled));
    lock_lanes(ALL_LANES & ~lane_bit(last));
    wait_mask(ALL_LANES & ~lane_bit(disabled), "confirmed mask");
    lock_lanes(lane_bit(last));
    wait_ahead(far, metaframes(4), "enabled lane 70 words ahead");
    repeat (3) begin
      pulse_clear(lane_bit(far));
      wait_ahead(far, metaframes(1), "next round after a clear");
    end
    end_case(0);
  endtask

  // The lanes of quad 0 70 words ahead of the middle quads at MFL 256, and
  // the lanes of the last quad 20 words ahead of quad 0, so that every round
  // opens with the last quad and sets the bits of both leading quads. The far
  // end then disables lane 4. Quad 0 reports the mask first, so the confirmed
  // mask restarts the search after the first payload words of the last quad
  // and before those of quad 0, with a round open. That round is dropped, and
  // the round that quad 0 opens waits for the last quad until it expires.
  // After a clear no bit may be set before the following round.
  task automatic case_round_restart();
    logic [LANES-1:0] leading  = LANES'((1 << LANES_PER_QUAD) - 1);
    logic [LANES-1:0] furthest = leading << (LANES - LANES_PER_QUAD);
    int               dropped  = 4;
    longint           base     = 3 * WORD;
    longint           from;
    longint           restart;
    longint           opening  = NEVER;
    longint           stale    = NEVER;
    longint           closing  = 0;
    longint           start;

    start_case("round_restart", $sformatf("search restarted with a round open, lane %0d disabled", dropped), 256);
    ahead_allowed = leading | furthest;
    for (int lane = 0; lane < LANES; lane++) begin
      if (leading[lane])       delay[lane] = base + random_below(2 * WORD);
      else if (furthest[lane]) delay[lane] = base + (mfl - 20) * WORD + random_below(2 * WORD);
      else                     delay[lane] = base + 70 * WORD + random_below(2 * WORD);
    end
    lock_lanes(ALL_LANES);
    start = now;
    while (lane_ahead !== ahead_allowed && now - start < metaframes(4)) @(negedge clk);
    if (lane_ahead !== ahead_allowed) fail($sformatf("LANE_AHEAD %h before the mask change, expected %h", lane_ahead,
                                                     ahead_allowed));

    far_end_mask(ALL_LANES & ~lane_bit(dropped), from);
    wait_mask(ALL_LANES & ~lane_bit(dropped), $sformatf("confirmed mask without lane %0d", dropped));
    restart = now;
    pulse_clear(ALL_LANES);

    // The restart must fall inside the round
    for (int lane = 0; lane < LANES; lane++) begin
      if (leading[lane] && next_first(lane, restart) < opening) opening = next_first(lane, restart);
      if (furthest[lane] && next_first(lane, restart) < stale) stale = next_first(lane, restart);
      if (!leading[lane] && !furthest[lane] && lane != dropped && next_first(lane, restart) > closing) begin
        closing = next_first(lane, restart);
      end
    end
    $display("NOTE restart at edge %0d, first payload words of %s from edge %0d, round closing at %0d",
             restart, lane_range(0, LANES_PER_QUAD - 1), opening, closing);
    if (opening <= restart || stale < closing) begin
      fail($sformatf("restart at edge %0d not between the first payload words of %s and %s", restart,
                     lane_range(LAST_QUAD_LANE, LANES - 1), lane_range(0, LANES_PER_QUAD - 1)));
    end

    while (now < closing + 2) @(negedge clk);
    if (lane_ahead !== '0) begin
      fail($sformatf("LANE_AHEAD %h when %s end the dropped round", lane_ahead,
                     lane_range(LANES_PER_QUAD, LAST_QUAD_LANE - 1)));
    end
    start = now;
    while (lane_ahead === '0 && now - start < metaframes(1)) @(negedge clk);
    if (lane_ahead !== ahead_allowed) begin
      fail($sformatf("LANE_AHEAD %h at the next round, expected %h", lane_ahead, ahead_allowed));
    end
    end_case(0);
  endtask

  // The lanes of quad 0 70 words ahead of the last quad and the middle quads
  // 30 words ahead at MFL 256, so that each round closes with the last quad
  // and sets the bits of quad 0. The far end then disables the last quad,
  // which confirms the mask just before its first payload words, when its
  // lanes are the only ones the open round has not seen. The search restarts
  // there and the round is dropped, so no bit may be set one edge later, when
  // the round would close on the new mask. A clear is held from the mask
  // change until the restart, and the link then aligns without the last quad.
  task automatic case_round_masked();
    logic [LANES-1:0] leading = LANES'((1 << LANES_PER_QUAD) - 1);
    logic [LANES-1:0] latest  = leading << (LANES - LANES_PER_QUAD);
    longint           base    = 3 * WORD;
    longint           from;
    longint           restart;
    longint           closing = NEVER;
    longint           seen    = NEVER;
    longint           start;

    start_case("round_masked", "lanes not yet seen in a round disabled by a confirmed mask", 256);
    ahead_allowed = leading;
    for (int lane = 0; lane < LANES; lane++) begin
      if (latest[lane])       delay[lane] = base + random_below(2 * WORD);
      else if (leading[lane]) delay[lane] = base + (mfl - 70) * WORD + random_below(2 * WORD);
      else                    delay[lane] = base + (mfl - 30) * WORD + random_below(2 * WORD);
    end
    lock_lanes(ALL_LANES);
    start = now;
    while (lane_ahead !== leading && now - start < metaframes(4)) @(negedge clk);
    if (lane_ahead !== leading) begin
      fail($sformatf("LANE_AHEAD %h before the mask change, expected %h", lane_ahead, leading));
    end

    lane_ahead_clear = ALL_LANES;
    far_end_mask(~latest, from);
    wait_mask(~latest, $sformatf("confirmed mask without %s", lane_range(LAST_QUAD_LANE, LANES - 1)));
    restart = now;
    lane_ahead_clear = '0;

    // Every lane still enabled must have been seen in the open round
    for (int lane = 0; lane < LANES; lane++) begin
      if (latest[lane] && next_first(lane, restart) < closing) closing = next_first(lane, restart);
      if (!latest[lane] && next_first(lane, restart) < seen) seen = next_first(lane, restart);
    end
    $display("NOTE restart at edge %0d, first payload words of %s from edge %0d", restart,
             lane_range(LAST_QUAD_LANE, LANES - 1), closing);
    if (seen < closing) begin
      fail($sformatf("restart at edge %0d not between the first payload words of %s and %s", restart,
                     lane_range(LANES_PER_QUAD, LAST_QUAD_LANE - 1), lane_range(LAST_QUAD_LANE, LANES - 1)));
    end

    wait_edges(2);
    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h after the restart, expected 0", lane_ahead));
    ahead_allowed = '0;
    wait_aligned(1'b1, metaframes(4), $sformatf("alignment without %s", lane_range(LAST_QUAD_LANE, LANES - 1)));
    wait_rows(mfl);
    end_case(mfl);
  endtask

  // Every lane at one phase but one, which leads by the given number of
  // words. MFL - 62 words is the largest lead that the search must refuse.
  // Seen from the framing, the others then lead that lane by 62 words, and
  // their 63rd write falls in the edge of its first payload word. A lead
  // that keeps a round within half a metaframe names the leading lane, and
  // a longer one names the lanes behind it.
  task automatic case_lead(int length, int words);
    int               far    = 5;
    longint           base   = (words + 2) * WORD + random_below(CYCLE);
    logic [LANES-1:0] others = ALL_LANES & ~lane_bit(far);
    longint           start;

    start_case($sformatf("lead_%0d_%0d", length, words),
               $sformatf("lane %0d %0d words ahead of %0d level lanes", far, words, LANES - 1), length);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base;
    delay[far] = base - words * WORD;
    if (words * WORD / CYCLE <= round_limit(length)) ahead_allowed |= lane_bit(far);
    if ((length - words) * WORD / CYCLE <= round_limit(length)) ahead_allowed |= others;
    lock_lanes(ALL_LANES);
    while (tq_rx_locked != ALL_LANES) @(negedge clk);

    start = now;
    while (now - start < metaframes(8) && !aligned) @(negedge clk);
    if (aligned) fail($sformatf("aligned %0d edges after lock with lane %0d %0d words ahead", now - start, far, words));
    if (lane_ahead === '0) fail($sformatf("LANE_AHEAD 0 with lane %0d %0d words ahead", far, words));
    if (rx_mask !== ALL_LANES || align_set !== '0) fail($sformatf("RX_MASK %h, ALIGN_SET %h", rx_mask, align_set));
    $display("NOTE LANE_AHEAD %h with lane %0d %0d words ahead", lane_ahead, far, words);
    end_case(0);
  endtask

  // The first lane of the last quad ahead of quad 0 by 130 words less 0.2
  // cycles at MFL 192, with the quads one cycle apart, so that quad 0 leads
  // that lane by 62 words and 0.2 cycles. Quad 0 writes its 63rd word in
  // the edge of that lane's first payload word or one edge before it, so
  // no window may start. Each trial takes another phase.
  task automatic case_lead_fifth(int trial);
    int     far  = LAST_QUAD_LANE;
    longint base = 132 * WORD + random_below(WORD);
    longint start;

    start_case($sformatf("lead_192_fifth_%0d", trial),
               $sformatf("lane %0d 130 words less 0.2 cycles ahead, quads one cycle apart, trial %0d", far, trial),
               192);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + (lane / LANES_PER_QUAD) * CYCLE;
    delay[far] = base - 130 * WORD + CYCLE / 5;

    // Quads 0 and 1 lie within one cycle of 62 words ahead of the lane
    for (int lane = 0; lane < 2 * LANES_PER_QUAD; lane++) ahead_allowed[lane] = 1'b1;
    lock_lanes(ALL_LANES);
    while (tq_rx_locked != ALL_LANES) @(negedge clk);

    start = now;
    while (now - start < metaframes(6) && !aligned) @(negedge clk);
    if (aligned) fail($sformatf("aligned %0d edges after lock with quad 0 62 words and 0.2 cycles ahead of lane %0d",
                                now - start, far));
    end_case(0);
  endtask

  // Only lanes 4 and 6 enabled at MFL 128. Lanes 3 to 5 lead lane 6 by 62
  // words less 1.04 cycles, lanes 0 to 2 by 62 words less 2.04 cycles, and
  // the disabled lanes from 7 on by 62 words and 0.96 cycles. The window
  // opens at lane 6's first payload word, one edge before lanes 3 and 5
  // write their 63rd word with lane 4, so both stay in the set and only the
  // lanes from 7 on leave it.
  task automatic case_disabled_level();
    int               reference = 6;
    logic [LANES-1:0] enabled   = lane_bit(4) | lane_bit(reference);
    logic [LANES-1:0] kept      = LANES'((1 << (reference + 1)) - 1);
    longint           base      = 64 * WORD + random_below(WORD);

    start_case("disabled_level", "disabled lanes 3 and 5 level with lane 4, lanes from 7 on 62 words and 0.96 cycles ahead",
               128);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 3)              delay[lane] = base - 62 * WORD + 51;
      else if (lane < reference) delay[lane] = base - 62 * WORD + 26;
      else if (lane > reference) delay[lane] = base - 62 * WORD - 24;
    end
    delay[reference] = base;
    mask_from.push_back(0);
    mask_value.push_back(enabled);
    lock_lanes(ALL_LANES & ~lane_bit(reference));
    wait_mask(enabled, "confirmed mask of lanes 4 and 6");
    lock_lanes(lane_bit(reference));
    wait_aligned(1'b1, metaframes(5), "alignment on lanes 4 and 6");
    if (align_set !== kept) fail($sformatf("ALIGN_SET %h, expected %h", align_set, kept));
    wait_rows(mfl);
    end_case(mfl);
  endtask

  // Far end announces lane 0 off from the start. Every lane is at one phase
  // but the second lane of quad 2, which is the given number of words late.
  // All quads report the mask in one edge, then quad 2 reports it again from
  // the late lane alone, which confirms it. RX_MASK must take it before the
  // next report of any quad.
  task automatic case_confirm_quad(int words);
    int               late   = 2 * LANES_PER_QUAD + 1;
    logic [LANES-1:0] mask   = ALL_LANES & ~lane_bit(0);
    longint           base   = 3 * WORD + random_below(WORD);
    longint           second = -1;
    longint           third  = -1;
    longint           loaded = -1;
    longint           start;

    start_case($sformatf("confirm_quad_2_%0d", words),
               $sformatf("lane %0d %0d words late, quad 2 reports the mask twice", late, words), 128);
    for (int lane = 0; lane < LANES; lane++) delay[lane] = base;
    delay[late] = base + words * WORD;
    mask_from.push_back(0);
    mask_value.push_back(mask);
    lock_lanes(ALL_LANES);

    // Reports as the design samples them
    start = now;
    while (third < 0 && now - start < metaframes(4)) begin
      @(posedge clk);
      if (rx_mask === mask && loaded < 0) loaded = now;
      if (tq_rx_mask_valid != '0) begin
        if (second < 0 && loaded < 0 && tq_rx_mask_valid == '1) begin
          $display("NOTE every quad reports mask %h at edge %0d", mask, now);
        end else if (second < 0) begin
          if (tq_rx_mask_valid != QUADS'(4)) fail($sformatf("second report from quads %b, expected quad 2 alone",
                                                            tq_rx_mask_valid));
          if (loaded >= 0) fail($sformatf("RX_MASK %h at edge %0d, before any quad reported it twice", rx_mask, loaded));
          second = now;
        end else begin
          third = now;
        end
      end
    end

    if (third < 0) begin
      fail("fewer than three mask reports within four metaframes");
    end else if (loaded < 0) begin
      fail($sformatf("RX_MASK %h at the next report, %0d edges after quad 2 reported %h twice, expected %h", rx_mask,
                     third - second, mask, mask));
    end else begin
      $display("NOTE RX_MASK took %h %0d edges after quad 2's second report", mask, loaded - second);
    end
    wait_mask(mask, "confirmed mask without lane 0");
    wait_aligned(1'b1, metaframes(5), "alignment without lane 0");
    wait_rows(mfl);
    end_case(mfl);
  endtask

  initial begin
    $display("RUN rx_align unit bench, %0d lanes", LANES);
    wait_edges(8);
    case_ties(1, 2, -1);
    case_ties(0, LANES - 1, 5);
    case_skew(128, 3, LANES - 2, CYCLE);
    case_skew(192, LANES - 1, 0, CYCLE);
    case_skew(320, 6, 1, CYCLE);
    case_skew(2048, 0, LANES - 1, CYCLE);
    case_skew(128, 4, LANES - 3, 0);
    case_reference_lost();
    case_disabled_latest();
    case_relock_later();
    case_late_lane();
    case_disabled_far(80);
    case_disabled_far(90);
    case_disabled_far(-10);
    case_disabled_far(-20);
    case_far_ahead();
    case_far_ahead_short();
    case_skew(2048, 0, LANES - 1, 0);
    case_ahead_clear();
    case_ahead_top();
    case_ahead_disabled();
    case_round_limit(round_limit(192) - 1);
    case_round_limit(round_limit(192));
    case_round_disabled();
    case_round_restart();
    case_round_masked();
    case_lead(128, 64);
    case_lead(128, 66);
    for (int trial = 0; trial < 4; trial++) case_lead_fifth(trial);
    case_disabled_level();
    case_confirm_quad(6);
    case_confirm_quad(40);

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors in%s", errors, failed_cases);
    $finish;
  end

  // Watchdog
  initial begin
    wait_edges(4_000_000);
    $display("BENCH FAIL: watchdog at edge %0d in %s", now, case_name);
    $finish;
  end

endmodule
