// -----------------------------------------------------------------------------
// rx_path.sv : receive hub, alignment, destripe and deframer
// -----------------------------------------------------------------------------

module rx_path
  import ilkn_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Quads
  input  logic [NUM_LANES*64-1:0]                 tq_rx_word,
  input  logic [NUM_LANES-1:0]                    tq_rx_ctrl,
  input  logic [NUM_LANES-1:0]                    tq_rx_wr,
  input  logic [NUM_LANES-1:0]                    tq_rx_wr_first,
  input  logic [NUM_LANES-1:0]                    tq_rx_locked,
  input  logic [NUM_QUADS*NUM_LANES-1:0]          tq_rx_mask,
  input  logic [NUM_QUADS-1:0]                    tq_rx_mask_valid,
  output logic [NUM_LANES-1:0]                    tq_rx_rd_en,
  output logic [NUM_QUADS*DESKEW_ADDR_BITS-1:0]   tq_rx_rd_addr,

  // Registers
  input  logic [13:0]                             cfg_mfl,
  input  logic [NUM_LANES-1:0]                    lane_ahead_clear,

  // Receive user bus
  output logic [SEGMENTS-1:0]                     us_rx_valid,
  output logic [SEGMENTS*64-1:0]                  us_rx_data,
  output logic [SEGMENTS*CHANNEL_BITS-1:0]        us_rx_chan,
  output logic [SEGMENTS-1:0]                     us_rx_sop,
  output logic [SEGMENTS-1:0]                     us_rx_eop,
  output logic [SEGMENTS*3-1:0]                   us_rx_bytes,
  output logic [SEGMENTS-1:0]                     us_rx_err,

  // Status
  output logic                                    aligned,
  output logic [NUM_LANES-1:0]                    lane_locked,
  output logic [NUM_LANES-1:0]                    rx_mask,
  output logic [NUM_LANES-1:0]                    align_set,
  output logic [NUM_CHANNELS-1:0]                 far_xon,
  output logic [FAIL_COUNT_BITS-1:0]              crc24_fail_count,
  output logic [NUM_LANES-1:0]                    lane_ahead
);

  logic [SEGMENTS-1:0]    row_valid;
  logic [SEGMENTS-1:0]    seg_valid;
  logic [SEGMENTS-1:0]    seg_ctrl;
  logic [SEGMENTS*64-1:0] seg_word;

  rx_align u_align (
    .clk              (clk),
    .rst_n            (rst_n),
    .tq_rx_wr         (tq_rx_wr),
    .tq_rx_wr_first   (tq_rx_wr_first),
    .tq_rx_locked     (tq_rx_locked),
    .tq_rx_mask       (tq_rx_mask),
    .tq_rx_mask_valid (tq_rx_mask_valid),
    .tq_rx_rd_en      (tq_rx_rd_en),
    .tq_rx_rd_addr    (tq_rx_rd_addr),
    .cfg_mfl          (cfg_mfl),
    .lane_ahead_clear (lane_ahead_clear),
    .row_valid        (row_valid),
    .aligned          (aligned),
    .lane_locked      (lane_locked),
    .rx_mask          (rx_mask),
    .align_set        (align_set),
    .lane_ahead       (lane_ahead)
  );

  rx_destripe u_destripe (
    .clk        (clk),
    .rst_n      (rst_n),
    .tq_rx_word (tq_rx_word),
    .tq_rx_ctrl (tq_rx_ctrl),
    .row_valid  (row_valid),
    .seg_valid  (seg_valid),
    .seg_ctrl   (seg_ctrl),
    .seg_word   (seg_word)
  );

  rx_deframer u_deframer (
    .clk              (clk),
    .rst_n            (rst_n),
    .aligned          (aligned),
    .seg_valid        (seg_valid),
    .seg_ctrl         (seg_ctrl),
    .seg_word         (seg_word),
    .us_rx_valid      (us_rx_valid),
    .us_rx_data       (us_rx_data),
    .us_rx_chan       (us_rx_chan),
    .us_rx_sop        (us_rx_sop),
    .us_rx_eop        (us_rx_eop),
    .us_rx_bytes      (us_rx_bytes),
    .us_rx_err        (us_rx_err),
    .far_xon          (far_xon),
    .crc24_fail_count (crc24_fail_count)
  );

endmodule
