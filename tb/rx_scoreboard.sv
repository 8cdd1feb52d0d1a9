// -----------------------------------------------------------------------------
// rx_scoreboard.sv : checks every receive segment against the packets sent
// -----------------------------------------------------------------------------

module rx_scoreboard
  import ilkn_ref_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,
  input  logic [3:0]    us_rx_valid,
  input  logic [255:0]  us_rx_data,
  input  logic [11:0]   us_rx_chan,
  input  logic [3:0]    us_rx_sop,
  input  logic [3:0]    us_rx_eop,
  input  logic [11:0]   us_rx_bytes,
  input  logic [3:0]    us_rx_err,
  output int            errors
);

  // Counts read by the test number; packets restart at reset
  int          packets [CHANNELS];
  int          bad_packets;
  longint      payload_bytes;
  int          joint_markers;

  logic        open       [CHANNELS];
  logic        numbered  [CHANNELS];
  logic [15:0] number   [CHANNELS];
  int          words_in   [CHANNELS];
  int          length     [CHANNELS];
  logic        error_flag [CHANNELS];
  logic        damaged    [CHANNELS];
  int          last_channel;

  // Data word that reaches the receiver as a control word and is not shown
  logic        missing_set    [CHANNELS];
  logic [15:0] missing_number [CHANNELS];
  int          missing_index  [CHANNELS];

  task automatic fail(int segment, string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d segment %0d receive: %s", cycle, segment, message);
  endtask

  function automatic int word_total(int bytes);
    return (bytes + 7) / 8;
  endfunction

  initial begin
    errors        = 0;
    bad_packets   = 0;
    payload_bytes = 0;
    joint_markers = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      packets[c]     = 0;
      missing_set[c] = 1'b0;
    end
  end

  task automatic expect_missing(logic [63:0] word);
    int channel = int'(word_channel(word));
    missing_set[channel]    = 1'b1;
    missing_number[channel] = word_number(word);
    missing_index[channel]  = int'(word_index(word));
  endtask

  // A word may differ from its expected value in one bit of its hash field,
  // which is where the error test flips a bit on the line.
  task automatic take_data(int segment, int channel, logic [63:0] word);
    logic [63:0] expected;
    logic [63:0] difference;
    int          index = words_in[channel];

    if (!open[channel]) begin
      fail(segment, $sformatf("data word %h on channel %0d without start of packet", word, channel));
      return;
    end
    if (index == 0) begin
      length[channel]     = int'(word_length(word));
      error_flag[channel] = word_error(word);
      damaged[channel]    = 1'b0;
      if (int'(word_channel(word)) != channel) begin
        fail(segment, $sformatf("packet of channel %0d delivered on channel %0d", word_channel(word), channel));
      end
      if (numbered[channel] && word_number(word) != number[channel]) begin
        fail(segment, $sformatf("channel %0d packet %0d, expected %0d", channel, word_number(word), number[channel]));
      end
      number[channel]  = word_number(word);
      numbered[channel] = 1'b1;
    end
    if (missing_set[channel] && missing_number[channel] == number[channel] && missing_index[channel] == index) begin
      missing_set[channel] = 1'b0;
      if (int'(word_index(word)) == index) begin
        fail(segment, $sformatf("channel %0d packet %0d word %0d, sent with a damaged sync header, delivered as data",
                                channel, number[channel], index));
      end
      damaged[channel]     = 1'b1;
      index++;
    end
    if (index >= word_total(length[channel])) begin
      fail(segment, $sformatf("channel %0d packet %0d has more than %0d bytes", channel, number[channel], length[channel]));
      return;
    end
    expected   = data_word(3'(channel), number[channel], 9'(index), 12'(length[channel]), error_flag[channel]);
    difference = (word ^ expected) & byte_mask(length[channel] - 8 * index);
    if ($countones(difference) == 1 && difference[22:0] != '0 && !damaged[channel]) begin
      damaged[channel] = 1'b1;
    end else if (difference != '0) begin
      fail(segment, $sformatf("channel %0d packet %0d word %0d is %h, expected %h",
                              channel, number[channel], index, word, expected));
    end
    words_in[channel] = index + 1;
    payload_bytes     = payload_bytes + 8;
  endtask

  task automatic take_end(int segment, int channel, logic [2:0] bytes, logic error);
    int last;
    if (channel < 0 || !open[channel]) begin
      fail(segment, "end of packet outside a packet");
      return;
    end
    if (missing_set[channel] && missing_number[channel] == number[channel] &&
        missing_index[channel] == words_in[channel]) begin
      missing_set[channel] = 1'b0;
      damaged[channel]     = 1'b1;
      words_in[channel]++;
    end
    last = length[channel] - 8 * (word_total(length[channel]) - 1);
    if (words_in[channel] != word_total(length[channel])) begin
      fail(segment, $sformatf("channel %0d packet %0d ends after %0d of %0d words",
                              channel, number[channel], words_in[channel], word_total(length[channel])));
    end
    // EOP with error carries no byte count on the line
    if (!error_flag[channel] && bytes != 3'(last % 8)) begin
      fail(segment, $sformatf("channel %0d packet %0d ends with %0d bytes, expected %0d",
                              channel, number[channel], bytes, last % 8));
    end
    if (error != (error_flag[channel] || damaged[channel])) begin
      fail(segment, $sformatf("channel %0d packet %0d error flag %0d, sent %0d, damaged on the line %0d",
                              channel, number[channel], error, error_flag[channel], damaged[channel]));
    end
    if (damaged[channel]) bad_packets++;
    payload_bytes     = payload_bytes - 8 + last;
    open[channel]     = 1'b0;
    number[channel] = number[channel] + 1;
    packets[channel]  = packets[channel] + 1;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      last_channel = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        packets[c]   = 0;
        open[c]      = 1'b0;
        numbered[c] = 1'b0;
        words_in[c]  = 0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic [63:0] data;
        int          channel;
        logic [2:0]  bytes;

        data    = us_rx_data[64*s +: 64];
        channel = int'(us_rx_chan[3*s +: 3]);
        bytes   = us_rx_bytes[3*s +: 3];

        if (us_rx_valid[s]) begin
          if (us_rx_sop[s] || us_rx_eop[s] || bytes != '0 || us_rx_err[s]) begin
            fail(s, "data segment with marker fields set");
          end
          take_data(s, channel, data);
          last_channel = channel;
        end else begin
          if (data != '0) fail(s, $sformatf("segment without a data word carries %h", data));

          // The end belongs to the channel of the last data word. The channel
          // field names the burst that follows, else that same channel.
          if (us_rx_eop[s]) begin
            take_end(s, last_channel, bytes, us_rx_err[s]);
            if (us_rx_sop[s] && channel != last_channel) joint_markers++;
            if (!us_rx_sop[s] && channel != last_channel && !open[channel]) begin
              fail(s, $sformatf("end marker of channel %0d names channel %0d, which has no open packet",
                                last_channel, channel));
            end
          end else if (bytes != '0 || us_rx_err[s]) begin
            fail(s, "byte count or error outside an end marker");
          end
          if (us_rx_sop[s]) begin
            if (open[channel]) fail(s, $sformatf("start of packet on channel %0d inside a packet", channel));
            open[channel]     = 1'b1;
            words_in[channel] = 0;
          end
        end
      end
    end
  end

endmodule
