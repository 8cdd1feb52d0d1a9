// -----------------------------------------------------------------------------
// tx_path.sv : transmit path from user bus to the quads
// -----------------------------------------------------------------------------

module tx_path
  import ilkn_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // User bus
  input  logic                          us_tx_valid,
  output logic [NUM_CHANNELS-1:0]       us_tx_ready,
  input  logic [255:0]                  us_tx_data,
  input  logic                          us_tx_sop,
  input  logic                          us_tx_eop,
  input  logic [4:0]                    us_tx_bytes,
  input  logic                          us_tx_err,
  input  logic [2:0]                    us_tx_chan,
  input  logic [NUM_CHANNELS-1:0]       us_fc_xoff,

  // Configuration and status
  input  logic [13:0]                   cfg_mfl,
  input  logic [1:0]                    cfg_cal_len,
  input  logic [NUM_LANES-1:0]          cfg_mask_next,
  output logic [NUM_LANES-1:0]          tx_mask_active,
  output logic                          tx_switch_pending,

  // Far end's calendar from the receiver
  input  logic [NUM_CHANNELS-1:0]       far_xon,

  // Quads
  output logic [NUM_LANES*64-1:0]       tq_tx_word,
  output logic [NUM_LANES-1:0]          tq_tx_ctrl,
  output logic [NUM_LANES-1:0]          tq_tx_load,
  output logic                          tq_tx_slot,
  output logic [2:0]                    tq_tx_kind,
  output logic [NUM_LANES-1:0]          tq_tx_mask_next
);

  localparam int QUAD_BITS = LANES_PER_QUAD * 64;

  // ---------------------------------------------------------------------------
  // Input register and channel buffer
  // ---------------------------------------------------------------------------
  logic                               accept_next;
  logic                               in_valid;
  logic [255:0]                       in_data;
  logic                               in_sop;
  logic                               in_eop;
  logic [4:0]                         in_bytes;
  logic                               in_err;
  logic [2:0]                         in_chan;
  logic [NUM_CHANNELS-1:0]            xon_near;
  logic                               bypass;
  logic [NUM_CHANNELS-1:0][4:0]       wr_ptr;
  logic [NUM_CHANNELS-1:0][4:0]       rd_ptr;
  logic                               wr_en;
  logic [6:0]                         wr_addr;
  logic [255:0]                       wr_data;
  logic [7:0]                         wr_side;
  logic                               rd_en;
  logic [6:0]                         rd_addr;
  logic [255:0]                       rd_data;
  logic [NUM_CHANNELS-1:0][3:0]       head_slot;
  logic [NUM_CHANNELS-1:0][7:0]       head_side;

  tx_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .us_tx_valid (us_tx_valid),
    .us_tx_ready (us_tx_ready),
    .us_tx_data  (us_tx_data),
    .us_tx_sop   (us_tx_sop),
    .us_tx_eop   (us_tx_eop),
    .us_tx_bytes (us_tx_bytes),
    .us_tx_err   (us_tx_err),
    .us_tx_chan  (us_tx_chan),
    .us_fc_xoff  (us_fc_xoff),
    .accept_next (accept_next),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_bytes    (in_bytes),
    .in_err      (in_err),
    .in_chan     (in_chan),
    .xon_near    (xon_near),
    .bypass      (bypass),
    .rd_ptr      (rd_ptr),
    .wr_ptr      (wr_ptr),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_side     (wr_side)
  );

  chan_buf u_chan_buf (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_side   (wr_side),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .head_slot (head_slot),
    .head_side (head_side)
  );

  // ---------------------------------------------------------------------------
  // Scheduler and framer
  // ---------------------------------------------------------------------------
  logic [3:0]                queue_words;
  logic                      group_valid;
  logic [ROW_GROUP_BITS-1:0] group_index;
  logic [2:0]                group_size;
  logic [2:0]                group_size_next;
  logic                      beat_valid;
  logic [255:0]              beat_data;
  logic [2:0]                beat_words;
  logic                      beat_first;
  logic                      beat_sop;
  logic                      beat_eop;
  logic                      beat_err;
  logic [2:0]                beat_bytes;
  logic [2:0]                beat_chan;

  tx_sched u_sched (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .far_xon         (far_xon),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_bytes        (in_bytes),
    .in_err          (in_err),
    .in_chan         (in_chan),
    .bypass          (bypass),
    .wr_ptr          (wr_ptr),
    .rd_ptr          (rd_ptr),
    .head_slot       (head_slot),
    .head_side       (head_side),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .queue_words     (queue_words),
    .group_size      (group_size),
    .group_size_next (group_size_next),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_words      (beat_words),
    .beat_first      (beat_first),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_err        (beat_err),
    .beat_bytes      (beat_bytes),
    .beat_chan       (beat_chan)
  );

  logic                      row_load;
  logic [ROW_GROUP_BITS-1:0] row_index;
  logic [255:0]              row_word;
  logic [SEGMENTS-1:0]       row_ctrl;

  tx_framer u_framer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .cfg_cal_len     (cfg_cal_len),
    .xon_near        (xon_near),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_words      (beat_words),
    .beat_first      (beat_first),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_err        (beat_err),
    .beat_bytes      (beat_bytes),
    .beat_chan       (beat_chan),
    .queue_words     (queue_words),
    .group_valid     (group_valid),
    .group_index     (group_index),
    .group_size      (group_size),
    .group_size_next (group_size_next),
    .row_load        (row_load),
    .row_index       (row_index),
    .row_word        (row_word),
    .row_ctrl        (row_ctrl)
  );

  // ---------------------------------------------------------------------------
  // Cadence
  // ---------------------------------------------------------------------------
  tx_cadence u_cadence (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .cfg_mfl           (cfg_mfl),
    .cfg_mask_next     (cfg_mask_next),
    .tq_tx_slot        (tq_tx_slot),
    .tq_tx_kind        (tq_tx_kind),
    .tq_tx_mask_next   (tq_tx_mask_next),
    .tx_mask_active    (tx_mask_active),
    .tx_switch_pending (tx_switch_pending),
    .group_valid       (group_valid),
    .group_index       (group_index),
    .group_size        (group_size),
    .group_size_next   (group_size_next),
    .accept_next       (accept_next)
  );

  // ---------------------------------------------------------------------------
  // Rotator slices, one beside each quad
  // ---------------------------------------------------------------------------
  tx_rotator #(.QUAD(0)) u_rotator0 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .mask       (tx_mask_active),
    .row_load   (row_load),
    .row_index  (row_index),
    .row_word   (row_word),
    .row_ctrl   (row_ctrl),
    .tq_tx_word (tq_tx_word[0*QUAD_BITS +: QUAD_BITS]),
    .tq_tx_ctrl (tq_tx_ctrl[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_load (tq_tx_load[0*LANES_PER_QUAD +: LANES_PER_QUAD])
  );

  tx_rotator #(.QUAD(1)) u_rotator1 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .mask       (tx_mask_active),
    .row_load   (row_load),
    .row_index  (row_index),
    .row_word   (row_word),
    .row_ctrl   (row_ctrl),
    .tq_tx_word (tq_tx_word[1*QUAD_BITS +: QUAD_BITS]),
    .tq_tx_ctrl (tq_tx_ctrl[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_load (tq_tx_load[1*LANES_PER_QUAD +: LANES_PER_QUAD])
  );

  tx_rotator #(.QUAD(2)) u_rotator2 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .mask       (tx_mask_active),
    .row_load   (row_load),
    .row_index  (row_index),
    .row_word   (row_word),
    .row_ctrl   (row_ctrl),
    .tq_tx_word (tq_tx_word[2*QUAD_BITS +: QUAD_BITS]),
    .tq_tx_ctrl (tq_tx_ctrl[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_load (tq_tx_load[2*LANES_PER_QUAD +: LANES_PER_QUAD])
  );

  tx_rotator #(.QUAD(3)) u_rotator3 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .mask       (tx_mask_active),
    .row_load   (row_load),
    .row_index  (row_index),
    .row_word   (row_word),
    .row_ctrl   (row_ctrl),
    .tq_tx_word (tq_tx_word[3*QUAD_BITS +: QUAD_BITS]),
    .tq_tx_ctrl (tq_tx_ctrl[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_load (tq_tx_load[3*LANES_PER_QUAD +: LANES_PER_QUAD])
  );

endmodule
