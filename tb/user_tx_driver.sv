// -----------------------------------------------------------------------------
// user_tx_driver.sv : transmit user bus driver with per-channel queues
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module user_tx_driver
  import ilkn_ref_pkg::*;
(
  input  logic           clk,
  input  logic [7:0]     us_tx_ready,
  output logic           us_tx_valid,
  output logic [255:0]   us_tx_data,
  output logic           us_tx_sop,
  output logic           us_tx_eop,
  output logic [4:0]     us_tx_bytes,
  output logic           us_tx_err,
  output logic [2:0]     us_tx_chan
);

  localparam int DEPTH = 512;

  // us_tx_ready comes from a register, so it holds the new cycle's value
  // soon after the edge, and the beat is chosen from it as a user would.
  // Chosen from the ready of the cycle before, a beat of a nearly full
  // channel is refused every other cycle.
  localparam realtime SELECT_DELAY = 0.05;

  int          queue_length   [CHANNELS][DEPTH];
  logic        queue_error    [CHANNELS][DEPTH];
  logic [15:0] queue_number [CHANNELS][DEPTH];
  int          head           [CHANNELS];
  int          count          [CHANNELS];
  int          beat           [CHANNELS];
  logic [15:0] next_number  [CHANNELS];
  int          last_channel;

  // Packets whose last beat was taken, since the last flush
  int          sent [CHANNELS];

  // Idle cycles after every beat taken
  int          beat_gap;
  int          gap_left;

  // Channels of the next beats in the order the user offers them. Each beat
  // stays on the bus until it is taken, as with a user that cannot withdraw.
  int          order [$];
  longint      offered_cycles;

  initial begin
    last_channel   = 0;
    beat_gap       = 0;
    gap_left       = 0;
    offered_cycles = 0;
    us_tx_valid    = 1'b0;
    us_tx_data     = '0;
    us_tx_sop      = 1'b0;
    us_tx_eop      = 1'b0;
    us_tx_bytes    = '0;
    us_tx_err      = 1'b0;
    us_tx_chan     = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      head[c]          = 0;
      count[c]         = 0;
      beat[c]          = 0;
      sent[c]          = 0;
      next_number[c] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue control
  // ---------------------------------------------------------------------------

  task automatic queue_packet(int channel, int length, logic error);
    int tail = (head[channel] + count[channel]) % DEPTH;
    if (count[channel] == DEPTH) begin
      $display("ERROR driver queue of channel %0d is full", channel);
      return;
    end
    queue_length[channel][tail]   = length;
    queue_error[channel][tail]    = error;
    queue_number[channel][tail] = next_number[channel];
    next_number[channel]        = next_number[channel] + 1;
    count[channel]                = count[channel] + 1;
  endtask

  // Packets not yet accepted are dropped, and the counts start again
  task automatic flush();
    order.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      head[c]  = 0;
      count[c] = 0;
      beat[c]  = 0;
      sent[c]  = 0;
    end
  endtask

  function automatic int queued(int channel);
    return count[channel];
  endfunction

  function automatic int queued_total();
    int total = 0;
    for (int c = 0; c < CHANNELS; c++) total += count[c];
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    int           channel;
    int           candidate;
    int           length;
    logic         error;
    logic [15:0]  number;
    int           first;
    int           remain;
    logic [255:0] data;

    // Beat taken at this edge
    if (us_tx_valid && us_tx_ready[us_tx_chan] && count[us_tx_chan] > 0) begin
      channel = int'(us_tx_chan);
      if (us_tx_eop) begin
        head[channel]  = (head[channel] + 1) % DEPTH;
        count[channel] = count[channel] - 1;
        beat[channel]  = 0;
        sent[channel]  = sent[channel] + 1;
      end else begin
        beat[channel] = beat[channel] + 1;
      end
      gap_left       = beat_gap;
      offered_cycles = 0;
      if (order.size() > 0 && order[0] == channel) void'(order.pop_front());
    end else if (gap_left > 0) begin
      gap_left = gap_left - 1;
    end else if (us_tx_valid) begin
      offered_cycles = offered_cycles + 1;
    end

    // The next beat follows the ready of the cycle that this edge starts
    #(SELECT_DELAY);

    // Next channel by round robin, preferring one whose ready is high
    channel = -1;
    for (int step = 1; step <= CHANNELS; step++) begin
      candidate = (last_channel + step) % CHANNELS;
      if (channel < 0 && count[candidate] > 0 && us_tx_ready[candidate]) channel = candidate;
    end
    for (int step = 1; step <= CHANNELS; step++) begin
      candidate = (last_channel + step) % CHANNELS;
      if (channel < 0 && count[candidate] > 0) channel = candidate;
    end

    // A set order overrides the round robin
    if (order.size() > 0) channel = count[order[0]] > 0 ? order[0] : -1;

    if (channel < 0 || gap_left > 0) begin
      us_tx_valid <= 1'b0;
      us_tx_data  <= '0;
      us_tx_sop   <= 1'b0;
      us_tx_eop   <= 1'b0;
      us_tx_bytes <= '0;
      us_tx_err   <= 1'b0;
    end else begin
      length   = queue_length[channel][head[channel]];
      error    = queue_error[channel][head[channel]];
      number = queue_number[channel][head[channel]];
      first    = 4 * beat[channel];
      remain   = length - 8 * first;
      data     = '0;
      for (int w = 0; w < 4; w++) begin
        if (8 * w < remain) data[64*w +: 64] = data_word(3'(channel), number, 9'(first + w), 12'(length), error);
      end
      last_channel = channel;
      us_tx_valid <= 1'b1;
      us_tx_chan  <= 3'(channel);
      us_tx_data  <= data;
      us_tx_sop   <= beat[channel] == 0;
      us_tx_eop   <= remain <= 32;
      us_tx_bytes <= remain <= 32 ? 5'(remain % 32) : 5'd0;
      us_tx_err   <= remain <= 32 ? error : 1'b0;
    end
  end

endmodule
