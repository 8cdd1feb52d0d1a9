// -----------------------------------------------------------------------------
// tx_framer.sv : word stream with control words, CRC24 and calendar
// -----------------------------------------------------------------------------

module tx_framer
  import ilkn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    cfg_cal_len,
  input  logic [NUM_CHANNELS-1:0]       xon_near,

  // Beat from the scheduler
  input  logic                          beat_valid,
  input  logic [SEGMENTS*64-1:0]        beat_data,
  input  logic [2:0]                    beat_words,
  input  logic                          beat_first,
  input  logic                          beat_sop,
  input  logic                          beat_eop,
  input  logic                          beat_err,
  input  logic [2:0]                    beat_bytes,
  input  logic [2:0]                    beat_chan,
  output logic [3:0]                    queue_words,

  // Row group schedule
  input  logic                          group_valid,
  input  logic [ROW_GROUP_BITS-1:0]     group_index,
  input  logic [2:0]                    group_size,
  input  logic [2:0]                    group_size_next,

  // Row group register
  output logic                          row_load,
  output logic [ROW_GROUP_BITS-1:0]     row_index,
  output logic [SEGMENTS*64-1:0]        row_word,
  output logic [SEGMENTS-1:0]           row_ctrl
);

  localparam int          QUEUE_DEPTH = 12;
  localparam logic [23:0] CRC_INIT    = '1;

  typedef struct packed {
    logic       first;
    logic       sop;
    logic       eop;
    logic       err;
    logic [2:0] bytes;
    logic [2:0] chan;
  } tag_t;

  typedef struct packed {
    logic [63:0] word;
    logic [23:0] contribution;
    tag_t        tag;
  } entry_t;

  function automatic logic [3:0] queue_wrap(input logic [4:0] index);
    return (index >= 5'(QUEUE_DEPTH)) ? 4'(index - 5'(QUEUE_DEPTH)) : index[3:0];
  endfunction

  function automatic logic [3:0] eop_format(input logic err, input logic [2:0] bytes);
    return err ? 4'b0001 : {1'b1, bytes};
  endfunction

  // ---------------------------------------------------------------------------
  // CRC24 arithmetic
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

  // Entry k advances a register over k words of zeros (row r sums into bit r)
  function automatic logic [SEGMENTS:0][23:0][23:0] advance_table();
    logic [SEGMENTS:0][23:0][23:0] table_rows;
    logic [23:0]                   column;
    table_rows = '0;
    for (int k = 0; k <= SEGMENTS; k++) begin
      for (int j = 0; j < 24; j++) begin
        column = 24'h1 << j;
        for (int n = 0; n < k; n++) begin
          column = crc24_step(column, 64'h0);
        end
        for (int r = 0; r < 24; r++) begin
          table_rows[k][r][j] = column[r];
        end
      end
    end
    return table_rows;
  endfunction

  // Entry k is the register k words after a control word
  function automatic logic [SEGMENTS:0][23:0] restart_table();
    logic [SEGMENTS:0][23:0] values;
    values[0] = CRC_INIT;
    for (int k = 1; k <= SEGMENTS; k++) begin
      values[k] = crc24_step(values[k-1], 64'h0);
    end
    return values;
  endfunction

  localparam logic [SEGMENTS:0][23:0][23:0] ADVANCE = advance_table();
  localparam logic [SEGMENTS:0][23:0]       RESTART = restart_table();

  function automatic logic [23:0] advance(input int words, input logic [23:0] value);
    logic [23:0] result;
    for (int r = 0; r < 24; r++) begin
      result[r] = ^(ADVANCE[words][r] & value);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Incoming beat
  // ---------------------------------------------------------------------------
  logic   [SEGMENTS-1:0][23:0] beat_contribution;
  entry_t [SEGMENTS-1:0]       incoming;

  for (genvar j = 0; j < SEGMENTS; j++) begin : g_beat_crc
    crc24_word u_crc (
      .word         (beat_data[j*64 +: 64]),
      .contribution (beat_contribution[j])
    );
  end

  always_comb begin
    for (int j = 0; j < SEGMENTS; j++) begin
      incoming[j].word         = beat_data[j*64 +: 64];
      incoming[j].contribution = beat_contribution[j];
      incoming[j].tag.first    = beat_first && (j == 0);
      incoming[j].tag.sop      = beat_sop && (j == 0);
      incoming[j].tag.eop      = beat_eop && (3'(j) == beat_words - 3'd1);
      incoming[j].tag.err      = beat_err;
      incoming[j].tag.bytes    = beat_bytes;
      incoming[j].tag.chan     = beat_chan;
    end
  end

  // ---------------------------------------------------------------------------
  // Word queue
  // ---------------------------------------------------------------------------
  entry_t     queue [QUEUE_DEPTH];
  logic [SEGMENTS-1:0][3:0] read_slot;
  logic [3:0] write_ptr;
  logic [3:0] count;
  logic [3:0] pending_eop;

  // A burst control word placed in the last position of a group leaves its
  // first word at the head of the queue, which must not open a second burst.
  logic       head_opened;

  // An idle control word in the last position of a group makes the head word
  // open a burst of its own channel, because data may follow only a burst
  // control word or another data word.
  logic       head_reopens;

  assign queue_words = count;

  // Group positions in use and the last one, decoded a cycle ahead
  logic [SEGMENTS-1:0] group_span;
  logic [SEGMENTS-1:0] group_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_span <= '0;
      group_end  <= '0;
    end else begin
      for (int p = 0; p < SEGMENTS; p++) begin
        group_span[p] <= 3'(p) < group_size_next;
        group_end[p]  <= 3'(p) == group_size_next - 3'd1;
      end
    end
  end

  span_matches_size : assert property (@(posedge clk) disable iff (!rst_n)
                                       group_span == 4'((5'b1 << group_size) - 5'd1));
  valid_matches_size : assert property (@(posedge clk) disable iff (!rst_n)
                                        group_valid == (group_size != 3'd0));

  // ---------------------------------------------------------------------------
  // Stage A: positions of the group
  // ---------------------------------------------------------------------------
  // Positions are chosen as if the beat were present and those that fall to
  // it are turned into idle words afterwards, because beat_valid carries the
  // late bypass decision.
  entry_t [SEGMENTS-1:0]       window;
  logic   [SEGMENTS-1:0]       from_beat;
  logic   [SEGMENTS-1:0]       present;
  logic   [SEGMENTS-1:0]       opens;
  logic   [SEGMENTS-1:0][2:0]  place;
  logic   [SEGMENTS-1:0]       take_data;
  logic   [SEGMENTS-1:0]       take_start;
  logic   [SEGMENTS-1:0]       taken;
  logic   [SEGMENTS-1:0][1:0]  source;
  logic   [SEGMENTS-1:0][3:0]  eop_before;
  logic                        opened_next;
  logic                        reopens_next;
  logic   [3:0]                pending_next;

  always_comb begin
    logic [2:0] opened_so_far;
    logic       live;
    logic [7:0] covered;

    // Window of the next four words
    covered       = 8'(group_span);
    opened_so_far = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      from_beat[k] = 4'(k) >= count;
      present[k]   = 5'(k) < 5'(count) + 5'(beat_words);
      window[k]    = queue[read_slot[k]];
      for (int j = 0; j < SEGMENTS; j++) begin
        if (5'(count) + 5'(j) == 5'(k)) begin
          window[k] = incoming[j];
        end
      end
      opens[k]      = present[k] && (window[k].tag.first || (k == 0 && head_reopens)) && !(k == 0 && head_opened);
      opened_so_far = opened_so_far + 3'(opens[k]);
      place[k]      = 3'(k) + opened_so_far;
      taken[k]      = present[k] && (!from_beat[k] || beat_valid) && covered[place[k]];
    end

    // Token at each position
    opened_next  = 1'b0;
    reopens_next = 1'b0;
    pending_next = 4'b0000;
    for (int p = 0; p < SEGMENTS; p++) begin
      take_data[p]  = 1'b0;
      take_start[p] = 1'b0;
      source[p]     = '0;
      for (int k = 0; k < SEGMENTS; k++) begin
        live = !from_beat[k] || beat_valid;
        if (present[k] && live && place[k] == 3'(p)) begin
          take_data[p] = group_span[p];
          source[p]    = 2'(k);
        end
        if (opens[k] && live && place[k] == 3'(p + 1)) begin
          take_start[p] = group_span[p];
          source[p]     = 2'(k);
        end
      end

      if (p == 0) begin
        eop_before[p] = pending_eop;
      end else if (take_data[p-1] && window[source[p-1]].tag.eop) begin
        eop_before[p] = eop_format(window[source[p-1]].tag.err, window[source[p-1]].tag.bytes);
      end else begin
        eop_before[p] = 4'b0000;
      end

      if (group_end[p]) begin
        opened_next  = take_start[p];
        reopens_next = !take_start[p] && !take_data[p];
        if (take_data[p] && window[source[p]].tag.eop) begin
          pending_next = eop_format(window[source[p]].tag.err, window[source[p]].tag.bytes);
        end
      end
    end
  end

  // Queue pointers
  logic [2:0]                           words_in;
  logic [SEGMENTS:0][4:0]               count_after;
  logic [SEGMENTS:0][SEGMENTS-1:0][3:0] slot_after;
  logic [4:0]                           count_next;
  logic [SEGMENTS-1:0][3:0]             read_slot_next;

  assign words_in = beat_valid ? beat_words : 3'd0;

  // The words taken are a prefix of the window, so taken is their count in
  // thermometer code. Both pointers are summed ahead for every count and taken
  // only selects one, which keeps the adders off the group path.
  always_comb begin
    for (int n = 0; n <= SEGMENTS; n++) begin
      count_after[n] = 5'(count) + 5'(words_in) - 5'(n);
      for (int k = 0; k < SEGMENTS; k++) begin
        slot_after[n][k] = queue_wrap(5'(read_slot[k]) + 5'(n));
      end
    end

    count_next     = count_after[0];
    read_slot_next = slot_after[0];
    for (int n = 1; n <= SEGMENTS; n++) begin
      if (taken[n-1]) begin
        count_next     = count_after[n];
        read_slot_next = slot_after[n];
      end
    end
  end

  taken_prefix : assert property (@(posedge clk) disable iff (!rst_n) (taken & (taken + 4'd1)) == 4'b0000);
  no_data_after_idle : assert property (@(posedge clk) disable iff (!rst_n) !(group_valid && head_reopens && take_data[0]));

  // Each window position keeps its own wrapped read index, so that the
  // modulo-12 sum stays off the window mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        read_slot[k] <= 4'(k);
      end
      write_ptr    <= '0;
      count        <= '0;
      head_opened  <= 1'b0;
      head_reopens <= 1'b0;
      pending_eop  <= 4'b0000;
    end else begin
      for (int k = 0; k < SEGMENTS; k++) begin
        read_slot[k] <= read_slot_next[k];
      end
      write_ptr <= queue_wrap(5'(write_ptr) + 5'(words_in));
      count     <= count_next[3:0];
      if (group_valid) begin
        head_opened  <= opened_next;
        head_reopens <= reopens_next;
        pending_eop  <= pending_next;
      end
    end
  end

  // Every beat word is written, and words placed in the same cycle are passed
  // over by the read pointer.
  always_ff @(posedge clk) begin
    logic [3:0] offset;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      offset = queue_wrap(5'(e) + 5'(QUEUE_DEPTH) - 5'(write_ptr));
      if (beat_valid && offset < 4'(beat_words)) begin
        queue[e] <= incoming[offset[1:0]];
      end
    end
  end

  overflow : assert property (@(posedge clk) disable iff (!rst_n) count_next <= 5'(QUEUE_DEPTH));

  // Stage A register
  logic                             a_valid;
  logic [ROW_GROUP_BITS-1:0]        a_index;
  logic [2:0]                       a_size;
  logic [SEGMENTS-1:0]              a_ctrl;
  logic [SEGMENTS-1:0]              a_start;
  logic [SEGMENTS-1:0][63:0]        a_word;
  logic [SEGMENTS-1:0][23:0]        a_contribution;
  logic [SEGMENTS-1:0]              a_sop;
  logic [SEGMENTS-1:0][2:0]         a_chan;
  logic [SEGMENTS-1:0][3:0]         a_eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_index <= group_index;
    a_size  <= group_size;
    for (int p = 0; p < SEGMENTS; p++) begin
      a_ctrl[p]         <= 3'(p) < group_size && !take_data[p];
      a_start[p]        <= take_start[p];
      a_word[p]         <= window[source[p]].word;
      a_contribution[p] <= window[source[p]].contribution;
      a_sop[p]          <= window[source[p]].tag.sop;
      a_chan[p]         <= window[source[p]].tag.chan;
      a_eop[p]          <= eop_before[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B: control words, calendar and CRC24
  // ---------------------------------------------------------------------------
  logic [23:0] crc_state;
  logic [1:0]  cal_group;

  // Calendar entries: every control word starts on a multiple of 16, so its
  // 16 entries are channels 0 to 7 twice.
  logic [15:0] calendar;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      calendar[15-e] = xon_near[e % NUM_CHANNELS];
    end
  end

  logic [SEGMENTS-1:0]       cal_reset;
  logic [1:0]                cal_group_next;
  logic [SEGMENTS-1:0][63:0] control;
  logic [SEGMENTS-1:0][23:0] control_contribution;

  always_comb begin
    logic [2:0] controls_before;
    logic [2:0] cal_len;
    controls_before = '0;
    cal_len         = 3'(cfg_cal_len) + 3'd1;
    for (int p = 0; p < SEGMENTS; p++) begin
      cal_reset[p]    = (3'(cal_group) + controls_before) % cal_len == 3'd0;
      controls_before = controls_before + 3'(a_ctrl[p]);
    end
    cal_group_next = 2'((3'(cal_group) + controls_before) % cal_len);

    for (int p = 0; p < SEGMENTS; p++) begin
      control[p]        = '0;
      control[p][63]    = 1'b1;
      control[p][62]    = a_start[p];
      control[p][61]    = a_start[p] && a_sop[p];
      control[p][60:57] = a_eop[p];
      control[p][56]    = cal_reset[p];
      control[p][55:40] = calendar;
      control[p][34:32] = a_start[p] ? a_chan[p] : 3'd0;
    end
  end

  for (genvar p = 0; p < SEGMENTS; p++) begin : g_control_crc
    crc24_word u_crc (
      .word         (control[p]),
      .contribution (control_contribution[p])
    );
  end

  // Register ahead of each position and at the end of the group: the carried
  // state, or the restart value of the latest control word, plus the data
  // words since then, each advanced to that position.
  logic [SEGMENTS:0][23:0] ahead;

  always_comb begin
    logic clear;
    for (int j = 0; j <= SEGMENTS; j++) begin
      ahead[j] = '0;
      clear    = 1'b1;
      for (int i = j - 1; i >= 0; i--) begin
        if (clear) begin
          if (a_ctrl[i]) begin
            ahead[j] = ahead[j] ^ RESTART[j-i];
          end else begin
            ahead[j] = ahead[j] ^ advance(j - i, a_contribution[i]);
          end
        end
        clear = clear && !a_ctrl[i];
      end
      if (clear) begin
        ahead[j] = ahead[j] ^ advance(j, crc_state);
      end
    end
  end

  // crc_state is the register after the last word of the previous group,
  // advanced by one more word.
  logic [23:0] crc_state_next;

  always_comb begin
    crc_state_next = ahead[SEGMENTS];
    for (int j = 1; j < SEGMENTS; j++) begin
      if (a_size == 3'(j)) begin
        crc_state_next = ahead[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= RESTART[1];
      cal_group <= '0;
      row_load  <= 1'b0;
    end else begin
      row_load <= a_valid;
      if (a_valid) begin
        crc_state <= crc_state_next;
        cal_group <= cal_group_next;
      end
    end
  end

  // Row group register
  always_ff @(posedge clk) begin
    row_index <= a_index;
    row_ctrl  <= a_ctrl;
    for (int p = 0; p < SEGMENTS; p++) begin
      if (a_ctrl[p]) begin
        row_word[p*64 +: 64] <= {control[p][63:24], ~(ahead[p] ^ control_contribution[p])};
      end else begin
        row_word[p*64 +: 64] <= a_word[p];
      end
    end
  end

endmodule
