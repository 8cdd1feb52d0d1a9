// -----------------------------------------------------------------------------
// ilkn_ref_pkg.sv : reference functions of the ilkn lane protocol
// -----------------------------------------------------------------------------

package ilkn_ref_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  // The lane count is the design's own, from its size package
  localparam int LANES            = ilkn_pkg::NUM_LANES;
  localparam int LANES_PER_QUAD   = ilkn_pkg::LANES_PER_QUAD;
  localparam int QUADS            = ilkn_pkg::NUM_QUADS;
  localparam int SEGMENTS         = ilkn_pkg::SEGMENTS;
  localparam int CHANNELS         = 8;
  localparam int CAL_STEP         = 16;
  localparam int CADENCE_CYCLES   = 134;
  localparam int CADENCE_WORDS    = 25;

  localparam logic [1:0] HEADER_DATA    = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;

  localparam logic [2:0] KIND_PAYLOAD = 3'd0;
  localparam logic [2:0] KIND_SYNC    = 3'd1;
  localparam logic [2:0] KIND_SCRAM   = 3'd2;
  localparam logic [2:0] KIND_SKIP    = 3'd3;
  localparam logic [2:0] KIND_DIAG    = 3'd4;

  localparam logic [63:0] SYNC_WORD  = 64'h78F6_78F6_78F6_78F6;
  localparam logic [63:0] SKIP_WORD  = 64'h1E00_0000_0000_0000;
  localparam logic [5:0]  SCRAM_TYPE = 6'b001010;
  localparam logic [5:0]  DIAG_TYPE  = 6'b011001;

  localparam logic [57:0] SCRAMBLER_SEED = 58'h123_4567_89AB_CDEF;
  localparam logic [23:0] CRC24_POLY     = 24'h32_8B63;
  localparam logic [31:0] CRC32_POLY     = 32'h1EDC_6F41;

  typedef struct packed {
    logic [63:0] word;
    logic [57:0] state;
  } scrambled_t;

  typedef struct packed {
    logic [66:0]        word;
    logic signed [31:0] disparity;
  } encoded_t;

  // ---------------------------------------------------------------------------
  // Scrambler and CRCs
  // ---------------------------------------------------------------------------

  function automatic logic [57:0] scrambler_seed(int lane);
    return SCRAMBLER_SEED ^ (58'(lane) << 8);
  endfunction

  function automatic scrambled_t scramble(logic [57:0] state, logic [63:0] word);
    scrambled_t result;
    logic       key;
    for (int i = 63; i >= 0; i--) begin
      key     = state[57] ^ state[38];
      state   = {state[56:0], key};
      word[i] = word[i] ^ key;
    end
    result.word  = word;
    result.state = state;
    return result;
  endfunction

  function automatic logic [57:0] scrambler_advance(logic [57:0] state);
    return scramble(state, 64'd0).state;
  endfunction

  function automatic logic [23:0] crc24_update(logic [23:0] crc, logic [63:0] word);
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[23] ^ word[i];
      crc      = {crc[22:0], 1'b0} ^ (feedback ? CRC24_POLY : 24'd0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [63:0] word);
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc      = {crc[30:0], 1'b0} ^ (feedback ? CRC32_POLY : 32'd0);
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // 64b/67b encoder and decoder
  // ---------------------------------------------------------------------------

  function automatic int balance(logic [66:0] value, int bits);
    int ones = 0;
    for (int i = 0; i < bits; i++) ones += int'(value[i]);
    return 2 * ones - bits;
  endfunction

  function automatic logic invert_needed(int disparity, logic [65:0] formed);
    int weight = balance({1'b0, formed}, 66);
    return (disparity > 0 && weight > 0) || (disparity < 0 && weight < 0);
  endfunction

  function automatic encoded_t encode(int disparity, logic [1:0] header, logic [63:0] payload);
    encoded_t result;
    logic     invert = invert_needed(disparity, {header, payload});
    result.word      = {invert, header, invert ? ~payload : payload};
    result.disparity = disparity + balance(result.word, 67);
    return result;
  endfunction

  // Header and payload with the inversion undone
  function automatic logic [65:0] decode(logic [66:0] word);
    return {word[65:64], word[66] ? ~word[63:0] : word[63:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Framing words
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] frame_kind(int position, int mfl);
    if (position == 0)       return KIND_SYNC;
    if (position == 1)       return KIND_SCRAM;
    if (position == 2)       return KIND_SKIP;
    if (position == mfl - 1) return KIND_DIAG;
    return KIND_PAYLOAD;
  endfunction

  function automatic logic [63:0] scram_word(logic [57:0] state);
    return {SCRAM_TYPE, state};
  endfunction

  // crc holds the CRC32 register after every earlier word of the metaframe
  function automatic logic [63:0] diag_word(logic [LANES-1:0] mask, logic lane_status,
                                            logic link_status, logic [31:0] crc);
    logic [63:0] word = '0;
    word[63:58]             = DIAG_TYPE;
    word[57 -: LANES]       = mask;
    word[33]                = lane_status;
    word[32]                = link_status;
    word[31:0]              = ~crc32_update(crc, word);
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Burst and idle control words, calendar
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] calendar_bits(int start, int cal_len, logic [7:0] xoff);
    logic [15:0] bits;
    for (int offset = 0; offset < CAL_STEP; offset++) begin
      bits[15 - offset] = ~xoff[((start + offset) % cal_len) % CHANNELS];
    end
    return bits;
  endfunction

  // crc holds the CRC24 register after the data words before this control word
  function automatic logic [63:0] control_word(logic burst, logic sop, logic [3:0] eop,
                                               int cal_start, int cal_len, logic [7:0] xoff,
                                               logic [7:0] channel, logic [23:0] crc);
    logic [63:0] word = '0;
    word[63]    = 1'b1;
    word[62]    = burst;
    word[61]    = sop;
    word[60:57] = eop;
    word[56]    = (cal_start == 0);
    word[55:40] = calendar_bits(cal_start, cal_len, xoff);
    word[39:32] = burst ? channel : 8'd0;
    word[23:0]  = ~crc24_update(crc, word);
    return word;
  endfunction

  function automatic logic crc24_good(logic [23:0] crc, logic [63:0] word);
    return word[23:0] == ~crc24_update(crc, {word[63:24], 24'd0});
  endfunction

  function automatic logic [3:0] eop_format(int last_bytes, logic error);
    if (error) return 4'b0001;
    return {1'b1, 3'(last_bytes % 8)};
  endfunction

  // ---------------------------------------------------------------------------
  // Receive user bus marker of a control word that passed CRC24
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       sop;
    logic       eop;
    logic       error;
    logic [2:0] bytes;
    logic [2:0] channel;
  } marker_t;

  // A burst control word names the channel that follows, even when it also
  // ends the current channel's packet; an idle one names the current channel
  function automatic marker_t marker_fields(logic [63:0] word, logic [2:0] current);
    marker_t    marker = '0;
    logic [3:0] eop    = word[60:57];
    if (!word[63]) return marker;
    marker.sop   = word[62] & word[61];
    marker.eop   = eop[3] || eop == 4'b0001;
    marker.error = eop == 4'b0001;
    marker.bytes = eop[3] ? eop[2:0] : 3'd0;
    if (word[62] && (marker.sop || marker.eop)) marker.channel = word[34:32];
    else if (marker.eop)                         marker.channel = current;
    return marker;
  endfunction

  // ---------------------------------------------------------------------------
  // Test packet words: identity fields and a hash of them in bits 22:0
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] data_word(logic [2:0] channel, logic [15:0] number,
                                            logic [8:0] index, logic [11:0] length, logic error);
    logic [40:0] key   = {channel, number, index, length, error};
    logic [63:0] mixed = 64'(key) * 64'h9E37_79B9_7F4A_7C15;
    return {key, mixed[63:41]};
  endfunction

  function automatic logic [2:0]  word_channel(logic [63:0] word);  return word[63:61]; endfunction
  function automatic logic [15:0] word_number(logic [63:0] word); return word[60:45]; endfunction
  function automatic logic [8:0]  word_index(logic [63:0] word);    return word[44:36]; endfunction
  function automatic logic [11:0] word_length(logic [63:0] word);   return word[35:24]; endfunction
  function automatic logic        word_error(logic [63:0] word);    return word[23];    endfunction

  // Bytes 0 .. bytes-1 sit in bits 63:56 downward
  function automatic logic [63:0] byte_mask(int bytes);
    logic [63:0] mask = '0;
    for (int i = 0; i < 8; i++) if (i < bytes) mask[63 - 8*i -: 8] = 8'hFF;
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers that do not depend on the simulator
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] next_random(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

endpackage
