// -----------------------------------------------------------------------------
// tx_stream_checker.sv : destripes the transmitted lanes and checks the stream
// -----------------------------------------------------------------------------

module tx_stream_checker
  import ilkn_ref_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  longint                      cycle,
  input  logic [LANES-1:0]            word_valid,
  input  logic [LANES-1:0][2:0]       word_kind,
  input  logic [LANES-1:0][1:0]       word_header,
  input  logic [LANES-1:0][63:0]      word_clear,
  input  logic [LANES-1:0][LANES-1:0] announced_mask,
  input  int                          cal_len,
  input  logic                        cal_len_changed,
  input  logic [7:0]                  xoff,
  input  logic [7:0]                  xoff_before,
  input  logic [7:0]                  far_xoff,
  output logic [LANES-1:0]            active_mask,
  output longint                      stream_words,
  output int                          errors
);

  // Counts since reset, read by the test number
  int               packets [CHANNELS];
  int               bursts  [CHANNELS];
  int               joint_markers;
  longint           data_words;
  longint           burst_controls;
  longint           idle_controls;

  // Stream state
  logic [LANES-1:0] next_mask;
  logic [23:0]      crc;
  int               cal_position;
  logic             cal_resync;
  int               channel;
  logic             burst_open;
  int               burst_words;

  // Packet state per channel
  logic             open       [CHANNELS];
  logic             numbered  [CHANNELS];
  logic [15:0]      number   [CHANNELS];
  int               words_in   [CHANNELS];
  int               length     [CHANNELS];
  logic             error_flag [CHANNELS];

  task automatic fail(int lane, string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d lane %0d transmit stream: %s", cycle, lane, message);
  endtask

  function automatic int word_total(int bytes);
    return (bytes + 7) / 8;
  endfunction

  initial begin
    errors         = 0;
    joint_markers  = 0;
    data_words     = 0;
    burst_controls = 0;
    idle_controls  = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      packets[c] = 0;
      bursts[c]  = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Data word
  // ---------------------------------------------------------------------------

  task automatic take_data(int lane, logic [63:0] word);
    logic [63:0] expected;
    int          index;

    crc = crc24_update(crc, word);
    data_words++;
    if (!burst_open) fail(lane, $sformatf("data word %h follows an idle control word", word));
    if (channel < 0 || !open[channel]) begin
      fail(lane, $sformatf("data word %h outside a packet", word));
      return;
    end
    burst_words++;
    if (burst_words > 32) fail(lane, $sformatf("burst on channel %0d longer than 32 words", channel));

    index = words_in[channel];
    if (index == 0) begin
      length[channel]     = int'(word_length(word));
      error_flag[channel] = word_error(word);
      if (int'(word_channel(word)) != channel) begin
        fail(lane, $sformatf("packet of channel %0d sent on channel %0d", word_channel(word), channel));
      end
      if (numbered[channel] && word_number(word) != number[channel]) begin
        fail(lane, $sformatf("channel %0d packet %0d, expected %0d", channel, word_number(word), number[channel]));
      end
      number[channel]  = word_number(word);
      numbered[channel] = 1'b1;
    end
    if (index >= word_total(length[channel])) begin
      fail(lane, $sformatf("channel %0d packet %0d has more than %0d bytes", channel, number[channel], length[channel]));
      return;
    end
    expected = data_word(3'(channel), number[channel], 9'(index), 12'(length[channel]), error_flag[channel]);
    if (((word ^ expected) & byte_mask(length[channel] - 8 * index)) != '0) begin
      fail(lane, $sformatf("channel %0d packet %0d word %0d is %h, expected %h",
                           channel, number[channel], index, word, expected));
    end
    words_in[channel] = index + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Burst or idle control word
  // ---------------------------------------------------------------------------

  task automatic take_control(int lane, logic [63:0] word);
    logic [3:0] eop    = word[60:57];
    marker_t    marker = marker_fields(word, 3'(channel));

    if (!word[63]) fail(lane, $sformatf("payload slot holds a framing word %h", word));
    if (!crc24_good(crc, word)) fail(lane, $sformatf("CRC24 of control word %h", word));
    crc = '1;
    if (word[31:24] != '0) fail(lane, "control word bits 31:24 set");

    // Calendar
    if (word[56] != (cal_position == 0)) begin
      if (cal_resync && word[56]) begin
        cal_position = 0;
      end else if (!(cal_resync && !word[56])) begin
        fail(lane, $sformatf("calendar reset bit %0d at entry %0d", word[56], cal_position));
      end
    end
    if (word[56] && !cal_len_changed) cal_resync = 1'b0;
    if (word[55:40] != calendar_bits(cal_position, 64, xoff) &&
        word[55:40] != calendar_bits(cal_position, 64, xoff_before)) begin
      fail(lane, $sformatf("calendar entries %h, us_fc_xoff %h", word[55:40], xoff));
    end
    cal_position = cal_position + CAL_STEP;
    if (cal_position >= cal_len && !cal_resync) cal_position = 0;
    if (cal_position >= 64) cal_position = 0;

    // End of packet for the data before this word
    if (eop != 4'b0000) begin
      if (channel < 0 || !open[channel]) begin
        fail(lane, "end of packet outside a packet");
      end else begin
        if (words_in[channel] != word_total(length[channel])) begin
          fail(lane, $sformatf("channel %0d packet %0d ends after %0d of %0d words",
                               channel, number[channel], words_in[channel], word_total(length[channel])));
        end
        if (eop != eop_format(length[channel] - 8 * (word_total(length[channel]) - 1), error_flag[channel])) begin
          fail(lane, $sformatf("channel %0d packet %0d end format %b", channel, number[channel], eop));
        end
        open[channel]     = 1'b0;
        number[channel] = number[channel] + 1;
        packets[channel]  = packets[channel] + 1;
      end
    end else if (channel >= 0 && open[channel] && words_in[channel] == word_total(length[channel])) begin
      fail(lane, $sformatf("channel %0d packet %0d has no end of packet", channel, number[channel]));
    end

    if (marker.sop && marker.eop && int'(marker.channel) != channel) joint_markers++;

    // Burst that follows; a data word may come only after a burst control word
    burst_open = word[62];
    if (word[62]) burst_controls++;
    else          idle_controls++;
    if (word[62]) begin
      int next = int'(word[39:32]);
      if (next >= CHANNELS) begin
        fail(lane, $sformatf("burst channel %0d", next));
        return;
      end
      if (far_xoff[next]) fail(lane, $sformatf("burst of channel %0d, which the far end turned off", next));
      if (word[61]) begin
        if (open[next]) fail(lane, $sformatf("start of packet on channel %0d inside a packet", next));
        open[next]     = 1'b1;
        words_in[next] = 0;
      end else if (!open[next]) begin
        fail(lane, $sformatf("burst continues channel %0d, which has no open packet", next));
      end
      channel     = next;
      burst_words = 0;
      bursts[next] = bursts[next] + 1;
    end else if (word[61] || word[39:32] != '0) begin
      fail(lane, $sformatf("idle control word %h with start of packet or channel", word));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      active_mask   = '1;
      next_mask     = '1;
      crc           = '1;
      cal_position  = 0;
      cal_resync    = 1'b0;
      channel       = -1;
      burst_open    = 1'b0;
      burst_words   = 0;
      stream_words  = 0;
      joint_markers = 0;
      data_words     = 0;
      burst_controls = 0;
      idle_controls  = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        packets[c]   = 0;
        bursts[c]    = 0;
        open[c]      = 1'b0;
        numbered[c] = 1'b0;
        words_in[c]  = 0;
      end
    end else if (word_valid[0]) begin
      if (cal_len_changed) cal_resync = 1'b1;

      case (word_kind[0])
        KIND_SYNC: active_mask = next_mask;
        KIND_DIAG: begin
          for (int lane = 1; lane < LANES; lane++) begin
            if (announced_mask[lane] != announced_mask[0]) begin
              fail(lane, $sformatf("announces mask %h, lane 0 announces %h", announced_mask[lane], announced_mask[0]));
            end
          end
          next_mask = announced_mask[0];
        end
        default: ;
      endcase

      for (int lane = 0; lane < LANES; lane++) begin
        if (word_kind[lane] != word_kind[0]) fail(lane, "framing slot differs from lane 0");
        if (word_kind[lane] == KIND_PAYLOAD) begin
          if (!active_mask[lane]) begin
            if (word_header[lane] != HEADER_CONTROL || word_clear[lane][63:24] != 40'h80_0000_0000 ||
                !crc24_good('1, word_clear[lane])) begin
              fail(lane, $sformatf("disabled lane sends %b %h instead of an idle control word",
                                   word_header[lane], word_clear[lane]));
            end
          end else begin
            stream_words++;
            if (word_header[lane] == HEADER_DATA) take_data(lane, word_clear[lane]);
            else                                  take_control(lane, word_clear[lane]);
          end
        end
      end
    end
  end

endmodule
