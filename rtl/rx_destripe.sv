// -----------------------------------------------------------------------------
// rx_destripe.sv : lane read data onto the four segments
// -----------------------------------------------------------------------------

// A lane drives its read data only in the cycle after its own read, and lanes
// l and l + 4 are read in different cycles, so every lane is ORed into segment
// l mod 4: quads in the south half onto one bus, the north half onto another.

module rx_destripe
  import ilkn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [NUM_LANES*64-1:0]     tq_rx_word,
  input  logic [NUM_LANES-1:0]        tq_rx_ctrl,
  input  logic [SEGMENTS-1:0]         row_valid,

  output logic [SEGMENTS-1:0]         seg_valid,
  output logic [SEGMENTS-1:0]         seg_ctrl,
  output logic [SEGMENTS*64-1:0]      seg_word
);

  localparam int SOUTH_LANES = NUM_QUADS / 2 * LANES_PER_QUAD;

  logic [SEGMENTS-1:0][63:0] south_word;
  logic [SEGMENTS-1:0][63:0] north_word;
  logic [SEGMENTS-1:0]       south_ctrl;
  logic [SEGMENTS-1:0]       north_ctrl;

  always_comb begin
    south_word = '0;
    north_word = '0;
    south_ctrl = '0;
    north_ctrl = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (l < SOUTH_LANES) begin
        south_word[l % SEGMENTS] = south_word[l % SEGMENTS] | tq_rx_word[l*64 +: 64];
        south_ctrl[l % SEGMENTS] = south_ctrl[l % SEGMENTS] | tq_rx_ctrl[l];
      end else begin
        north_word[l % SEGMENTS] = north_word[l % SEGMENTS] | tq_rx_word[l*64 +: 64];
        north_ctrl[l % SEGMENTS] = north_ctrl[l % SEGMENTS] | tq_rx_ctrl[l];
      end
    end
  end

  // Transport register at the hub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= '0;
    end else begin
      seg_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    seg_ctrl <= south_ctrl | north_ctrl;
    seg_word <= south_word | north_word;
  end

endmodule
