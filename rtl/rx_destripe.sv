// -----------------------------------------------------------------------------
// rx_destripe.sv : quad read data onto the four segments
// -----------------------------------------------------------------------------

// A quad drives its read data only in the cycle after its read, so the quads
// are ORed: quads 0 and 1 on the south side of the hub, 2 and 3 on the north.
// Lane 4c+s of a row therefore always leaves in segment s of cycle c.

module rx_destripe
  import ilkn_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [NUM_QUADS*LANES_PER_QUAD*64-1:0]   tq_rx_word,
  input  logic [NUM_QUADS*LANES_PER_QUAD-1:0]      tq_rx_ctrl,
  input  logic [LANES_PER_QUAD-1:0]                row_valid,

  output logic [SEGMENTS-1:0]                      seg_valid,
  output logic [SEGMENTS-1:0]                      seg_ctrl,
  output logic [SEGMENTS*64-1:0]                   seg_word
);

  localparam int QUAD_WORD_BITS = LANES_PER_QUAD * 64;
  localparam int SOUTH_QUADS    = NUM_QUADS / 2;

  logic [QUAD_WORD_BITS-1:0] south_word;
  logic [QUAD_WORD_BITS-1:0] north_word;
  logic [LANES_PER_QUAD-1:0] south_ctrl;
  logic [LANES_PER_QUAD-1:0] north_ctrl;

  always_comb begin
    south_word = '0;
    north_word = '0;
    south_ctrl = '0;
    north_ctrl = '0;
    for (int q = 0; q < NUM_QUADS; q++) begin
      if (q < SOUTH_QUADS) begin
        south_word = south_word | tq_rx_word[q*QUAD_WORD_BITS +: QUAD_WORD_BITS];
        south_ctrl = south_ctrl | tq_rx_ctrl[q*LANES_PER_QUAD +: LANES_PER_QUAD];
      end else begin
        north_word = north_word | tq_rx_word[q*QUAD_WORD_BITS +: QUAD_WORD_BITS];
        north_ctrl = north_ctrl | tq_rx_ctrl[q*LANES_PER_QUAD +: LANES_PER_QUAD];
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
