// -----------------------------------------------------------------------------
// ilkn16_top.sv : Interlaken bonded-lane controller, top level
// -----------------------------------------------------------------------------

module ilkn16_top
  import ilkn_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              hclk,
  input  logic                              core_rst_n,
  input  logic                              hresetn,

  // Lanes
  output logic [LANE_BITS*NUM_LANES-1:0]    ln_tx_data,
  output logic [NUM_LANES-1:0]              ln_tx_valid,
  input  logic [LANE_BITS*NUM_LANES-1:0]    ln_rx_data,
  input  logic [NUM_LANES-1:0]              ln_rx_valid,
  output logic [NUM_LANES-1:0]              ln_rx_slip,

  // Transmit user bus
  input  logic                              us_tx_valid,
  output logic [NUM_CHANNELS-1:0]           us_tx_ready,
  input  logic [255:0]                      us_tx_data,
  input  logic                              us_tx_sop,
  input  logic                              us_tx_eop,
  input  logic [4:0]                        us_tx_bytes,
  input  logic                              us_tx_err,
  input  logic [2:0]                        us_tx_chan,
  input  logic [NUM_CHANNELS-1:0]           us_fc_xoff,

  // Receive user bus
  output logic [SEGMENTS-1:0]               us_rx_valid,
  output logic [SEGMENTS*64-1:0]            us_rx_data,
  output logic [SEGMENTS*CHANNEL_BITS-1:0]  us_rx_chan,
  output logic [SEGMENTS-1:0]               us_rx_sop,
  output logic [SEGMENTS-1:0]               us_rx_eop,
  output logic [SEGMENTS*3-1:0]             us_rx_bytes,
  output logic [SEGMENTS-1:0]               us_rx_err,

  // AHB-Lite
  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata,

  // Test
  input  logic                              scan_en,
  input  logic                              test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_TOP-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_TOP-1:0]        scan_out
);

  localparam int QUAD_LANE_BITS = LANE_BITS * LANES_PER_QUAD;
  localparam int QUAD_WORD_BITS = WORD_BITS * LANES_PER_QUAD;
  localparam int QUAD_CHAINS    = NUM_QUADS * SCAN_CHAINS_QUAD;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst;
  logic hclk_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst)
  );

  // The top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS_TOP-1:QUAD_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic                          reg_req;
  logic [9:0]                    reg_addr;
  logic                          reg_write;
  logic [REG_DATA_BITS-1:0]      reg_wdata;
  logic                          reg_ack;
  logic                          reg_error;
  logic [31:0]                   reg_rdata;
  logic [NUM_LANES-1:0]          cfg_mask;
  logic [13:0]                   cfg_mfl;
  logic [1:0]                    cfg_cal_len;
  logic [5:0]                    tq_cnt_addr;
  logic                          tq_cnt_clear;
  logic [NUM_QUADS*32-1:0]       tq_cnt_data;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hrst_n        (hclk_rst),
    .core_rst_n    (core_rst),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata)
  );

  logic                          aligned;
  logic                          tx_switch_pending;
  logic [NUM_LANES-1:0]          lane_locked;
  logic [NUM_LANES-1:0]          tx_mask_active;
  logic [NUM_LANES-1:0]          rx_mask;
  logic [NUM_LANES-1:0]          align_set;
  logic [NUM_CHANNELS-1:0]       far_xon;
  logic [FAIL_COUNT_BITS-1:0]    crc24_fail_count;
  logic [NUM_LANES-1:0]          lane_ahead;
  logic [NUM_LANES-1:0]          lane_ahead_clear;

  csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_addr          (reg_addr),
    .reg_write         (reg_write),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_error         (reg_error),
    .reg_rdata         (reg_rdata),
    .cfg_mask          (cfg_mask),
    .cfg_mfl           (cfg_mfl),
    .cfg_cal_len       (cfg_cal_len),
    .link_aligned      (aligned),
    .tx_switch_pending (tx_switch_pending),
    .lane_locked       (lane_locked),
    .tx_mask_active    (tx_mask_active),
    .rx_mask_active    (rx_mask),
    .align_set         (align_set),
    .far_xon           (far_xon),
    .crc24_fail_count  (crc24_fail_count),
    .lane_ahead        (lane_ahead),
    .lane_ahead_clear  (lane_ahead_clear),
    .tq_cnt_addr       (tq_cnt_addr),
    .tq_cnt_clear      (tq_cnt_clear),
    .tq_cnt_data       (tq_cnt_data)
  );

  // ---------------------------------------------------------------------------
  // Transmit path
  // ---------------------------------------------------------------------------
  logic [NUM_LANES*WORD_BITS-1:0] tq_tx_word;
  logic [NUM_LANES-1:0]           tq_tx_ctrl;
  logic [NUM_LANES-1:0]           tq_tx_load;
  logic                           tq_tx_slot;
  logic [2:0]                     tq_tx_kind;
  logic [NUM_LANES-1:0]           tq_tx_mask_next;

  tx_path u_tx_path (
    .core_clk          (core_clk),
    .rst_n             (core_rst),
    .scan_en           (scan_en),
    .us_tx_valid       (us_tx_valid),
    .us_tx_ready       (us_tx_ready),
    .us_tx_data        (us_tx_data),
    .us_tx_sop         (us_tx_sop),
    .us_tx_eop         (us_tx_eop),
    .us_tx_bytes       (us_tx_bytes),
    .us_tx_err         (us_tx_err),
    .us_tx_chan        (us_tx_chan),
    .us_fc_xoff        (us_fc_xoff),
    .cfg_mfl           (cfg_mfl),
    .cfg_cal_len       (cfg_cal_len),
    .cfg_mask_next     (cfg_mask),
    .tx_mask_active    (tx_mask_active),
    .tx_switch_pending (tx_switch_pending),
    .far_xon           (far_xon),
    .tq_tx_word        (tq_tx_word),
    .tq_tx_ctrl        (tq_tx_ctrl),
    .tq_tx_load        (tq_tx_load),
    .tq_tx_slot        (tq_tx_slot),
    .tq_tx_kind        (tq_tx_kind),
    .tq_tx_mask_next   (tq_tx_mask_next)
  );

  // ---------------------------------------------------------------------------
  // Receive path
  // ---------------------------------------------------------------------------
  logic [NUM_LANES*WORD_BITS-1:0]        tq_rx_word;
  logic [NUM_LANES-1:0]                  tq_rx_ctrl;
  logic [NUM_LANES-1:0]                  tq_rx_wr;
  logic [NUM_LANES-1:0]                  tq_rx_wr_first;
  logic [NUM_LANES-1:0]                  tq_rx_locked;
  logic [NUM_QUADS*NUM_LANES-1:0]        tq_rx_mask;
  logic [NUM_QUADS-1:0]                  tq_rx_mask_valid;
  logic [NUM_LANES-1:0]                  tq_rx_rd_en;
  logic [NUM_QUADS*DESKEW_ADDR_BITS-1:0] tq_rx_rd_addr;

  rx_path u_rx_path (
    .clk              (core_clk),
    .rst_n            (core_rst),
    .tq_rx_word       (tq_rx_word),
    .tq_rx_ctrl       (tq_rx_ctrl),
    .tq_rx_wr         (tq_rx_wr),
    .tq_rx_wr_first   (tq_rx_wr_first),
    .tq_rx_locked     (tq_rx_locked),
    .tq_rx_mask       (tq_rx_mask),
    .tq_rx_mask_valid (tq_rx_mask_valid),
    .tq_rx_rd_en      (tq_rx_rd_en),
    .tq_rx_rd_addr    (tq_rx_rd_addr),
    .cfg_mfl          (cfg_mfl),
    .lane_ahead_clear (lane_ahead_clear),
    .us_rx_valid      (us_rx_valid),
    .us_rx_data       (us_rx_data),
    .us_rx_chan       (us_rx_chan),
    .us_rx_sop        (us_rx_sop),
    .us_rx_eop        (us_rx_eop),
    .us_rx_bytes      (us_rx_bytes),
    .us_rx_err        (us_rx_err),
    .aligned          (aligned),
    .lane_locked      (lane_locked),
    .rx_mask          (rx_mask),
    .align_set        (align_set),
    .far_xon          (far_xon),
    .crc24_fail_count (crc24_fail_count),
    .lane_ahead       (lane_ahead)
  );

  // Link status sent in the diagnostic words
  logic link_up;

  assign link_up = aligned;

  // ---------------------------------------------------------------------------
  // Lane quads, quad 0 at the south end
  // ---------------------------------------------------------------------------
  ilkn16_quad u_quad0 (
    .core_clk         (core_clk),
    .tq_rst_n         (core_rst),
    .tq_lane_base     (5'(0 * LANES_PER_QUAD)),
    .tq_cfg_mfl       (cfg_mfl),
    .ln_tx_data       (ln_tx_data[0*QUAD_LANE_BITS +: QUAD_LANE_BITS]),
    .ln_tx_valid      (ln_tx_valid[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .ln_rx_data       (ln_rx_data[0*QUAD_LANE_BITS +: QUAD_LANE_BITS]),
    .ln_rx_valid      (ln_rx_valid[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .ln_rx_slip       (ln_rx_slip[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_word       (tq_tx_word[0*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .tq_tx_ctrl       (tq_tx_ctrl[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_load       (tq_tx_load[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_slot       (tq_tx_slot),
    .tq_tx_kind       (tq_tx_kind),
    .tq_tx_mask_next  (tq_tx_mask_next),
    .tq_link_up       (link_up),
    .tq_rx_rd_en      (tq_rx_rd_en[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_rd_addr    (tq_rx_rd_addr[0*DESKEW_ADDR_BITS +: DESKEW_ADDR_BITS]),
    .tq_rx_word       (tq_rx_word[0*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .tq_rx_ctrl       (tq_rx_ctrl[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_wr         (tq_rx_wr[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_wr_first   (tq_rx_wr_first[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_locked     (tq_rx_locked[0*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_mask       (tq_rx_mask[0*NUM_LANES +: NUM_LANES]),
    .tq_rx_mask_valid (tq_rx_mask_valid[0]),
    .tq_cnt_addr      (tq_cnt_addr),
    .tq_cnt_clear     (tq_cnt_clear),
    .tq_cnt_data      (tq_cnt_data[0*32 +: 32]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .scan_out         (scan_out[0*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD])
  );

  ilkn16_quad u_quad1 (
    .core_clk         (core_clk),
    .tq_rst_n         (core_rst),
    .tq_lane_base     (5'(1 * LANES_PER_QUAD)),
    .tq_cfg_mfl       (cfg_mfl),
    .ln_tx_data       (ln_tx_data[1*QUAD_LANE_BITS +: QUAD_LANE_BITS]),
    .ln_tx_valid      (ln_tx_valid[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .ln_rx_data       (ln_rx_data[1*QUAD_LANE_BITS +: QUAD_LANE_BITS]),
    .ln_rx_valid      (ln_rx_valid[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .ln_rx_slip       (ln_rx_slip[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_word       (tq_tx_word[1*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .tq_tx_ctrl       (tq_tx_ctrl[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_load       (tq_tx_load[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_slot       (tq_tx_slot),
    .tq_tx_kind       (tq_tx_kind),
    .tq_tx_mask_next  (tq_tx_mask_next),
    .tq_link_up       (link_up),
    .tq_rx_rd_en      (tq_rx_rd_en[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_rd_addr    (tq_rx_rd_addr[1*DESKEW_ADDR_BITS +: DESKEW_ADDR_BITS]),
    .tq_rx_word       (tq_rx_word[1*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .tq_rx_ctrl       (tq_rx_ctrl[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_wr         (tq_rx_wr[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_wr_first   (tq_rx_wr_first[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_locked     (tq_rx_locked[1*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_mask       (tq_rx_mask[1*NUM_LANES +: NUM_LANES]),
    .tq_rx_mask_valid (tq_rx_mask_valid[1]),
    .tq_cnt_addr      (tq_cnt_addr),
    .tq_cnt_clear     (tq_cnt_clear),
    .tq_cnt_data      (tq_cnt_data[1*32 +: 32]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .scan_out         (scan_out[1*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD])
  );

  ilkn16_quad u_quad2 (
    .core_clk         (core_clk),
    .tq_rst_n         (core_rst),
    .tq_lane_base     (5'(2 * LANES_PER_QUAD)),
    .tq_cfg_mfl       (cfg_mfl),
    .ln_tx_data       (ln_tx_data[2*QUAD_LANE_BITS +: QUAD_LANE_BITS]),
    .ln_tx_valid      (ln_tx_valid[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .ln_rx_data       (ln_rx_data[2*QUAD_LANE_BITS +: QUAD_LANE_BITS]),
    .ln_rx_valid      (ln_rx_valid[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .ln_rx_slip       (ln_rx_slip[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_word       (tq_tx_word[2*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .tq_tx_ctrl       (tq_tx_ctrl[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_load       (tq_tx_load[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_slot       (tq_tx_slot),
    .tq_tx_kind       (tq_tx_kind),
    .tq_tx_mask_next  (tq_tx_mask_next),
    .tq_link_up       (link_up),
    .tq_rx_rd_en      (tq_rx_rd_en[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_rd_addr    (tq_rx_rd_addr[2*DESKEW_ADDR_BITS +: DESKEW_ADDR_BITS]),
    .tq_rx_word       (tq_rx_word[2*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .tq_rx_ctrl       (tq_rx_ctrl[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_wr         (tq_rx_wr[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_wr_first   (tq_rx_wr_first[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_locked     (tq_rx_locked[2*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_mask       (tq_rx_mask[2*NUM_LANES +: NUM_LANES]),
    .tq_rx_mask_valid (tq_rx_mask_valid[2]),
    .tq_cnt_addr      (tq_cnt_addr),
    .tq_cnt_clear     (tq_cnt_clear),
    .tq_cnt_data      (tq_cnt_data[2*32 +: 32]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .scan_out         (scan_out[2*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD])
  );

  ilkn16_quad u_quad3 (
    .core_clk         (core_clk),
    .tq_rst_n         (core_rst),
    .tq_lane_base     (5'(3 * LANES_PER_QUAD)),
    .tq_cfg_mfl       (cfg_mfl),
    .ln_tx_data       (ln_tx_data[3*QUAD_LANE_BITS +: QUAD_LANE_BITS]),
    .ln_tx_valid      (ln_tx_valid[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .ln_rx_data       (ln_rx_data[3*QUAD_LANE_BITS +: QUAD_LANE_BITS]),
    .ln_rx_valid      (ln_rx_valid[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .ln_rx_slip       (ln_rx_slip[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_word       (tq_tx_word[3*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .tq_tx_ctrl       (tq_tx_ctrl[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_load       (tq_tx_load[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_tx_slot       (tq_tx_slot),
    .tq_tx_kind       (tq_tx_kind),
    .tq_tx_mask_next  (tq_tx_mask_next),
    .tq_link_up       (link_up),
    .tq_rx_rd_en      (tq_rx_rd_en[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_rd_addr    (tq_rx_rd_addr[3*DESKEW_ADDR_BITS +: DESKEW_ADDR_BITS]),
    .tq_rx_word       (tq_rx_word[3*QUAD_WORD_BITS +: QUAD_WORD_BITS]),
    .tq_rx_ctrl       (tq_rx_ctrl[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_wr         (tq_rx_wr[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_wr_first   (tq_rx_wr_first[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_locked     (tq_rx_locked[3*LANES_PER_QUAD +: LANES_PER_QUAD]),
    .tq_rx_mask       (tq_rx_mask[3*NUM_LANES +: NUM_LANES]),
    .tq_rx_mask_valid (tq_rx_mask_valid[3]),
    .tq_cnt_addr      (tq_cnt_addr),
    .tq_cnt_clear     (tq_cnt_clear),
    .tq_cnt_data      (tq_cnt_data[3*32 +: 32]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD]),
    .scan_out         (scan_out[3*SCAN_CHAINS_QUAD +: SCAN_CHAINS_QUAD])
  );

endmodule
