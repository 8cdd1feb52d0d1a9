// -----------------------------------------------------------------------------
// ilkn_pkg.sv : sizes and codes shared by every unit
// -----------------------------------------------------------------------------

package ilkn_pkg;

  // Sizes
  localparam int LANES_PER_QUAD   = 4;
  localparam int NUM_QUADS        = 4;
  localparam int NUM_LANES        = NUM_QUADS * LANES_PER_QUAD;
  localparam int NUM_CHANNELS     = 8;
  localparam int WORD_BITS        = 64;
  localparam int LANE_BITS        = 67;
  localparam int SEGMENTS         = 4;
  localparam int SCAN_CHAINS_QUAD = LANES_PER_QUAD;
  localparam int SCAN_CHAINS_TOP  = NUM_QUADS * SCAN_CHAINS_QUAD + 5;

  // Transmit cadence: 25 words in every 134 cycles
  localparam int CADENCE_CYCLES  = 134;
  localparam int CADENCE_WORDS   = 25;

  // Configuration defaults
  localparam int MFL_DEFAULT     = 2048;
  localparam int MFL_MIN         = 128;
  localparam int MFL_MAX         = 8192;
  localparam int CAL_LEN_DEFAULT = 64;

  // Word kinds of a transmit slot
  localparam logic [2:0] KIND_PAYLOAD = 3'd0;
  localparam logic [2:0] KIND_SYNC    = 3'd1;
  localparam logic [2:0] KIND_SCRAM   = 3'd2;
  localparam logic [2:0] KIND_SKIP    = 3'd3;
  localparam logic [2:0] KIND_DIAG    = 3'd4;

  // Framing words
  localparam logic [63:0] SYNC_WORD  = 64'h78F6_78F6_78F6_78F6;
  localparam logic [63:0] SKIP_WORD  = 64'h1E00_0000_0000_0000;
  localparam logic [5:0]  SCRAM_TYPE = 6'b001010;
  localparam logic [5:0]  DIAG_TYPE  = 6'b011001;

  // Sync headers
  localparam logic [1:0] HEADER_DATA    = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;

  // Scrambler and CRC polynomials
  localparam logic [57:0] SCRAMBLER_SEED = 58'h123_4567_89AB_CDEF;
  localparam logic [23:0] CRC24_POLY     = 24'h328B63;
  localparam logic [31:0] CRC32_POLY     = 32'h1EDC6F41;

  // Register write data carried across the AHB crossing
  localparam int REG_DATA_BITS   = (NUM_LANES > 14) ? NUM_LANES : 14;

  // Receive user bus fields
  localparam int CHANNEL_BITS    = $clog2(NUM_CHANNELS);
  localparam int FAIL_COUNT_BITS = $clog2(SEGMENTS + 1);

  // Deskew buffer row address
  localparam int DESKEW_ADDR_BITS = 6;

  // Transmit rows are built in groups of four stream words
  localparam int ROW_GROUPS      = (NUM_LANES + SEGMENTS - 1) / SEGMENTS;
  localparam int ROW_GROUP_BITS  = (ROW_GROUPS > 1) ? $clog2(ROW_GROUPS) : 1;

  // Idle control word for disabled lanes: calendar all off, CRC24 over itself
  localparam logic [63:0] IDLE_FILL_WORD = 64'h8000_0000_00D6_3DBA;

endpackage
