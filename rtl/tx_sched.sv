// -----------------------------------------------------------------------------
// tx_sched.sv : burst scheduler, buffer reads and bypass
// -----------------------------------------------------------------------------

module tx_sched
  import ilkn_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_CHANNELS-1:0]             far_xon,

  // Input register of tx_ingress
  input  logic                                in_valid,
  input  logic [SEGMENTS*64-1:0]              in_data,
  input  logic                                in_sop,
  input  logic                                in_eop,
  input  logic [4:0]                          in_bytes,
  input  logic                                in_err,
  input  logic [2:0]                          in_chan,
  output logic                                bypass,

  // Buffer state and read port
  input  logic [NUM_CHANNELS-1:0][4:0]        wr_ptr,
  output logic [NUM_CHANNELS-1:0][4:0]        rd_ptr,
  output logic [NUM_CHANNELS-1:0][3:0]        head_slot,
  input  logic [NUM_CHANNELS-1:0][7:0]        head_side,
  output logic                                rd_en,
  output logic [6:0]                          rd_addr,
  input  logic [SEGMENTS*64-1:0]              rd_data,

  // Framer queue and the groups of the next two edges
  input  logic [3:0]                          queue_words,
  input  logic [2:0]                          group_size,
  input  logic [2:0]                          group_size_next,

  // Beat to the framer
  output logic                                beat_valid,
  output logic [SEGMENTS*64-1:0]              beat_data,
  output logic [2:0]                          beat_words,
  output logic                                beat_first,
  output logic                                beat_sop,
  output logic                                beat_eop,
  output logic                                beat_err,
  output logic [2:0]                          beat_bytes,
  output logic [2:0]                          beat_chan
);

  localparam int         QUEUE_DEPTH = 12;
  localparam logic [2:0] BURST_LAST  = 3'd7;

  typedef struct packed {
    logic       first;
    logic       sop;
    logic       eop;
    logic       err;
    logic [4:0] bytes;
    logic [2:0] chan;
  } beat_tag_t;

  function automatic logic [2:0] beat_word_count(input logic eop, input logic [4:0] bytes);
    if (!eop || bytes == 5'd0) begin
      return 3'd4;
    end
    return 3'((6'(bytes) + 6'd7) >> 3);
  endfunction

  logic [NUM_CHANNELS-1:0] far_xon_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_xon_q <= '1;
    end else begin
      far_xon_q <= far_xon;
    end
  end

  // ---------------------------------------------------------------------------
  // Burst state
  // ---------------------------------------------------------------------------
  logic       burst_open;
  logic [2:0] burst_chan;
  logic [2:0] burst_beats;
  logic [2:0] last_served;

  logic                    issue_valid;
  beat_tag_t               issue_tag;
  logic                    read_valid;
  beat_tag_t               read_tag;
  logic [SEGMENTS*64-1:0]  read_data;

  // ---------------------------------------------------------------------------
  // Room in the framer queue
  // ---------------------------------------------------------------------------
  // A group of n positions takes at least n/2 queue words when it has them,
  // even when every word opens a burst.
  logic [1:0] in_flight;
  logic [5:0] credit_now;
  logic [5:0] credit_both;
  logic       read_room;
  logic       bypass_room;

  assign in_flight   = 2'(read_valid) + 2'(issue_valid);
  assign credit_now  = 6'(group_size >> 1);
  assign credit_both = credit_now + 6'(group_size_next >> 1);
  assign read_room   = 6'(queue_words) + 6'd4 * (6'(in_flight) + 6'd1) <= 6'(QUEUE_DEPTH) + credit_both;
  assign bypass_room = 6'(queue_words) + 6'd4 <= 6'(QUEUE_DEPTH) + credit_now;

  // ---------------------------------------------------------------------------
  // Choice of this cycle
  // ---------------------------------------------------------------------------
  logic [NUM_CHANNELS-1:0] has_beat;
  logic [NUM_CHANNELS-1:0] eligible;
  logic                    pick_valid;
  logic [2:0]              pick;

  always_comb begin
    logic [2:0] candidate;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      eligible[c] = has_beat[c] && far_xon_q[c];
    end

    // Round robin from the channel after the last one served
    pick_valid = 1'b0;
    pick       = '0;
    for (int k = NUM_CHANNELS; k >= 1; k--) begin
      candidate = last_served + 3'(k);
      if (eligible[candidate]) begin
        pick_valid = 1'b1;
        pick       = candidate;
      end
    end
  end

  logic       read_go;
  logic [2:0] read_chan;
  logic       bypass_free;
  logic       burst_drained;

  assign bypass_free = in_valid && !has_beat[in_chan] && in_flight == 2'd0 && bypass_room;

  // An open burst whose channel has nothing buffered, arriving or queued is
  // closed without EOP, so that a packet stalled on the user bus never holds
  // the scheduler. Its next beat opens a new burst.
  assign burst_drained = burst_open && !has_beat[burst_chan] && !(in_valid && in_chan == burst_chan)
                      && in_flight == 2'd0 && queue_words == 4'd0;

  always_comb begin
    read_go   = 1'b0;
    read_chan = pick;
    bypass    = 1'b0;
    if (burst_open) begin
      read_chan = burst_chan;
      if (has_beat[burst_chan]) begin
        read_go = read_room;
      end else begin
        bypass = bypass_free && in_chan == burst_chan;
      end
    end else if (pick_valid) begin
      read_go = read_room;
    end else begin
      bypass = bypass_free && far_xon_q[in_chan];
    end
  end

  // Tag of the beat that moves now
  beat_tag_t  bypass_tag;
  beat_tag_t  move_tag;
  logic       move;
  logic       move_last;

  assign bypass_tag = '{first: !burst_open, sop: in_sop, eop: in_eop, err: in_err, bytes: in_bytes, chan: in_chan};

  always_comb begin
    move     = read_go || bypass;
    move_tag = bypass_tag;
    if (read_go) begin
      move_tag.sop   = head_side[read_chan][7];
      move_tag.eop   = head_side[read_chan][6];
      move_tag.err   = head_side[read_chan][5];
      move_tag.bytes = head_side[read_chan][4:0];
      move_tag.chan  = read_chan;
    end
    move_last = move_tag.eop || (burst_open && burst_beats == BURST_LAST);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open  <= 1'b0;
      burst_chan  <= '0;
      burst_beats <= '0;
      last_served <= 3'(NUM_CHANNELS - 1);
    end else if (move) begin
      burst_open  <= !move_last;
      burst_chan  <= move_tag.chan;
      burst_beats <= burst_open ? burst_beats + 3'd1 : 3'd1;
      if (!burst_open) begin
        last_served <= move_tag.chan;
      end
    end else if (burst_drained) begin
      burst_open <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer read
  // ---------------------------------------------------------------------------
  assign rd_en   = read_go;
  assign rd_addr = {read_chan, rd_ptr[read_chan][3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
    end else if (read_go) begin
      rd_ptr[read_chan] <= rd_ptr[read_chan] + 5'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      head_slot[c] = rd_ptr[c][3:0] + 4'(read_go && read_chan == 3'(c));
    end
  end

  // Channel occupancy flags, kept as registers because the pointer compare
  // would sit at the head of the bypass and read decisions
  always_ff @(posedge clk) begin
    logic [4:0] level;
    logic       write;
    logic       read;
    if (!rst_n) begin
      has_beat <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        level       = wr_ptr[c] - rd_ptr[c];
        write       = in_valid && !bypass && in_chan == 3'(c);
        read        = read_go && read_chan == 3'(c);
        has_beat[c] <= write || (has_beat[c] && !(read && level == 5'd1));
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_occupancy
    occupancy : assert property (@(posedge clk) disable iff (!rst_n) has_beat[c] == (wr_ptr[c] != rd_ptr[c]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      issue_valid <= read_go;
      read_valid  <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= move_tag;
    read_tag  <= issue_tag;
    read_data <= rd_data;
  end

  // ---------------------------------------------------------------------------
  // Beat to the framer: a buffered beat, else the bypassed input register
  // ---------------------------------------------------------------------------
  beat_tag_t beat_tag;

  assign beat_valid = read_valid || bypass;
  assign beat_tag   = read_valid ? read_tag  : bypass_tag;
  assign beat_data  = read_valid ? read_data : in_data;
  assign beat_words = beat_word_count(beat_tag.eop, beat_tag.bytes);
  assign beat_first = beat_tag.first;
  assign beat_sop   = beat_tag.sop;
  assign beat_eop   = beat_tag.eop;
  assign beat_err   = beat_tag.err;
  assign beat_bytes = beat_tag.bytes[2:0];
  assign beat_chan  = beat_tag.chan;

  one_beat : assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && bypass));

endmodule
