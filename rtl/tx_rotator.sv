// -----------------------------------------------------------------------------
// tx_rotator.sv : row group to lane holding registers, one quad
// -----------------------------------------------------------------------------

module tx_rotator
  import ilkn_pkg::*;
#(
  parameter int QUAD = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [NUM_LANES-1:0]              mask,

  // Row group register of the framer
  input  logic                              row_load,
  input  logic [ROW_GROUP_BITS-1:0]         row_index,
  input  logic [SEGMENTS*64-1:0]            row_word,
  input  logic [SEGMENTS-1:0]               row_ctrl,

  // Lane holding registers of the quad
  output logic [LANES_PER_QUAD*64-1:0]      tq_tx_word,
  output logic [LANES_PER_QUAD-1:0]         tq_tx_ctrl,
  output logic [LANES_PER_QUAD-1:0]         tq_tx_load
);

  localparam int FIRST_LANE = QUAD * LANES_PER_QUAD;

  // ---------------------------------------------------------------------------
  // Row position of each lane
  // ---------------------------------------------------------------------------
  // An enabled lane at position p among the enabled lanes takes stream word p
  // of the row: group p / 4, segment p mod 4.
  logic [LANES_PER_QUAD-1:0]                     lane_on;
  logic [LANES_PER_QUAD-1:0][ROW_GROUP_BITS-1:0] lane_group;
  logic [LANES_PER_QUAD-1:0][1:0]                lane_segment;

  always_ff @(posedge clk) begin
    logic [4:0] position;
    for (int i = 0; i < LANES_PER_QUAD; i++) begin
      position = '0;
      for (int l = 0; l < FIRST_LANE + i; l++) begin
        position = position + 5'(mask[l]);
      end
      if (!rst_n) begin
        lane_on[i]      <= 1'b1;
        lane_group[i]   <= ROW_GROUP_BITS'((FIRST_LANE + i) / SEGMENTS);
        lane_segment[i] <= 2'((FIRST_LANE + i) % SEGMENTS);
      end else begin
        lane_on[i]      <= mask[FIRST_LANE + i];
        lane_group[i]   <= ROW_GROUP_BITS'(position >> 2);
        lane_segment[i] <= position[1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Holding register inputs
  // ---------------------------------------------------------------------------
  // A disabled lane reloads its idle fill word with every group of the row.
  always_comb begin
    for (int i = 0; i < LANES_PER_QUAD; i++) begin
      if (lane_on[i]) begin
        tq_tx_load[i]           = row_load && row_index == lane_group[i];
        tq_tx_word[i*64 +: 64]  = row_word[lane_segment[i]*64 +: 64];
        tq_tx_ctrl[i]           = row_ctrl[lane_segment[i]];
      end else begin
        tq_tx_load[i]           = row_load;
        tq_tx_word[i*64 +: 64]  = IDLE_FILL_WORD;
        tq_tx_ctrl[i]           = 1'b1;
      end
    end
  end

endmodule
