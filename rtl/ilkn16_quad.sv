// -----------------------------------------------------------------------------
// ilkn16_quad.sv : lane quad partition, transmit, receive and deskew
// -----------------------------------------------------------------------------

module ilkn16_quad
  import ilkn_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          tq_rst_n,
  input  logic [4:0]                    tq_lane_base,
  input  logic [13:0]                   tq_cfg_mfl,

  output logic [LANE_BITS*LANES_PER_QUAD-1:0] ln_tx_data,
  output logic [LANES_PER_QUAD-1:0]     ln_tx_valid,
  input  logic [LANE_BITS*LANES_PER_QUAD-1:0] ln_rx_data,
  input  logic [LANES_PER_QUAD-1:0]     ln_rx_valid,
  output logic [LANES_PER_QUAD-1:0]     ln_rx_slip,

  input  logic [WORD_BITS*LANES_PER_QUAD-1:0] tq_tx_word,
  input  logic [LANES_PER_QUAD-1:0]     tq_tx_ctrl,
  input  logic [LANES_PER_QUAD-1:0]     tq_tx_load,
  input  logic                          tq_tx_slot,
  input  logic [2:0]                    tq_tx_kind,
  input  logic [NUM_LANES-1:0]          tq_tx_mask_next,
  input  logic                          tq_link_up,

  input  logic [LANES_PER_QUAD-1:0]     tq_rx_rd_en,
  input  logic [5:0]                    tq_rx_rd_addr,
  output logic [WORD_BITS*LANES_PER_QUAD-1:0] tq_rx_word,
  output logic [LANES_PER_QUAD-1:0]     tq_rx_ctrl,
  output logic [LANES_PER_QUAD-1:0]     tq_rx_wr,
  output logic [LANES_PER_QUAD-1:0]     tq_rx_wr_first,
  output logic [LANES_PER_QUAD-1:0]     tq_rx_locked,
  output logic [NUM_LANES-1:0]          tq_rx_mask,
  output logic                          tq_rx_mask_valid,

  input  logic [5:0]                    tq_cnt_addr,
  input  logic                          tq_cnt_clear,
  output logic [31:0]                   tq_cnt_data,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS_QUAD-1:0]   scan_in,
  output logic [SCAN_CHAINS_QUAD-1:0]   scan_out
);

  localparam int L = LANES_PER_QUAD;

  // ---------------------------------------------------------------------------
  // Reset and input registers
  // ---------------------------------------------------------------------------

  logic                 reset_q;
  logic                 rst_n;
  logic [4:0]           lane_base;
  logic [13:0]          cfg_mfl;
  logic [NUM_LANES-1:0] mask_next;
  logic                 link_up;
  logic [5:0]           cnt_addr;
  logic                 cnt_clear;

  always_ff @(posedge core_clk) begin
    reset_q   <= tq_rst_n;
    lane_base <= tq_lane_base;
    cfg_mfl   <= tq_cfg_mfl;
    mask_next <= tq_tx_mask_next;
    link_up   <= tq_link_up;
    cnt_addr  <= tq_cnt_addr;
  end

  // The register delays only the release: the pin asserts the reset at the
  // next edge, as at the top, and in test mode it alone controls the reset.
  assign rst_n = tq_rst_n & (reset_q | test_mode);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cnt_clear <= 1'b0;
    end else begin
      cnt_clear <= tq_cnt_clear;
    end
  end

  // Chains are stitched in layout
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [L-1:0][63:0]          read_data;
  logic [L-1:0]                read_ctrl;
  logic [L-1:0]                announce_valid;
  logic [L-1:0][NUM_LANES-1:0] announce_mask;
  logic [L-1:0][4:0][31:0]     counts;

  for (genvar l = 0; l < L; l++) begin : g_lane
    logic        rx_locked;
    logic        deskew_write;
    logic [5:0]  deskew_addr;
    logic [63:0] deskew_data;
    logic        deskew_ctrl;
    logic [4:0]  events;

    tx_lane u_tx (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .lane_index  (lane_base + 5'(l)),
      .tx_word     (tq_tx_word[64*l +: 64]),
      .tx_ctrl     (tq_tx_ctrl[l]),
      .tx_load     (tq_tx_load[l]),
      .tx_slot     (tq_tx_slot),
      .tx_kind     (tq_tx_kind),
      .mask_next   (mask_next),
      .link_up     (link_up),
      .lane_locked (rx_locked),
      .ln_tx_data  (ln_tx_data[67*l +: 67]),
      .ln_tx_valid (ln_tx_valid[l])
    );

    rx_lane u_rx (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .cfg_mfl        (cfg_mfl),
      .ln_rx_data     (ln_rx_data[67*l +: 67]),
      .ln_rx_valid    (ln_rx_valid[l]),
      .ln_rx_slip     (ln_rx_slip[l]),
      .deskew_write   (deskew_write),
      .deskew_addr    (deskew_addr),
      .deskew_data    (deskew_data),
      .deskew_ctrl    (deskew_ctrl),
      .write_report   (tq_rx_wr[l]),
      .first_report   (tq_rx_wr_first[l]),
      .locked         (rx_locked),
      .announce_valid (announce_valid[l]),
      .announce_mask  (announce_mask[l]),
      .crc_error      (events[0]),
      .header_error   (events[1]),
      .lock_lost      (events[2]),
      .scram_mismatch (events[3]),
      .framing_error  (events[4])
    );

    assign tq_rx_locked[l] = rx_locked;

    deskew u_deskew (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .write_enable (deskew_write),
      .write_addr   (deskew_addr),
      .write_data   (deskew_data),
      .write_ctrl   (deskew_ctrl),
      .read_enable  (tq_rx_rd_en[l]),
      .read_addr    (tq_rx_rd_addr),
      .read_data    (read_data[l]),
      .read_ctrl    (read_ctrl[l])
    );

    lane_counters u_counters (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (cnt_clear),
      .events  (events),
      .counts  (counts[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data at the east edge
  // ---------------------------------------------------------------------------

  // Zero outside the cycle after the lane's own read, so the top can OR lanes
  logic [L-1:0] read_pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= tq_rx_rd_en;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < L; l++) begin
      tq_rx_word[64*l +: 64] <= read_pending[l] ? read_data[l] : '0;
      tq_rx_ctrl[l]          <= read_pending[l] && read_ctrl[l];
    end
  end

  // ---------------------------------------------------------------------------
  // Announced lane mask
  // ---------------------------------------------------------------------------

  // One pulse per metaframe from the first lane whose diagnostic word passes
  // CRC32; any first payload write of the quad arms it again
  logic                 announce_armed;
  logic [NUM_LANES-1:0] first_mask;

  always_comb begin
    first_mask = '0;
    for (int l = L - 1; l >= 0; l--) begin
      if (announce_valid[l]) begin
        first_mask = announce_mask[l];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      announce_armed   <= 1'b1;
      tq_rx_mask       <= '0;
      tq_rx_mask_valid <= 1'b0;
    end else begin
      tq_rx_mask_valid <= announce_armed && |announce_valid;
      if (announce_armed && |announce_valid) begin
        tq_rx_mask     <= first_mask;
        announce_armed <= 1'b0;
      end else if (|tq_rx_wr_first) begin
        announce_armed <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter read
  // ---------------------------------------------------------------------------

  logic [31:0] cnt_value;

  always_comb begin
    cnt_value = '0;
    for (int l = 0; l < L; l++) begin
      for (int k = 0; k < 5; k++) begin
        if (cnt_addr == {3'(l), 3'(k)}) begin
          cnt_value = counts[l][k];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tq_cnt_data <= '0;
    end else begin
      tq_cnt_data <= cnt_value;
    end
  end

endmodule
