// -----------------------------------------------------------------------------
// scan_shift_quad_tb.sv : scan shift of the ilkn16_quad netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_quad_tb;

  import ilkn_pkg::*;

  localparam int L = LANES_PER_QUAD;

  // Shift clock, 200 MHz
  logic core_clk = 1'b1;
  always #2.5 core_clk = ~core_clk;

  // Shift mode, functional inputs held at 0
  logic                        scan_en          = 1'b1;
  logic                        test_mode        = 1'b1;
  logic                        tq_rst_n         = 1'b1;
  logic [4:0]                  tq_lane_base     = '0;
  logic [13:0]                 tq_cfg_mfl       = '0;
  logic [LANE_BITS*L-1:0]      ln_rx_data       = '0;
  logic [L-1:0]                ln_rx_valid      = '0;
  logic [WORD_BITS*L-1:0]      tq_tx_word       = '0;
  logic [L-1:0]                tq_tx_ctrl       = '0;
  logic [L-1:0]                tq_tx_load       = '0;
  logic                        tq_tx_slot       = 1'b0;
  logic [2:0]                  tq_tx_kind       = '0;
  logic [NUM_LANES-1:0]        tq_tx_mask_next  = '0;
  logic                        tq_link_up       = 1'b0;
  logic [L-1:0]                tq_rx_rd_en      = '0;
  logic [5:0]                  tq_rx_rd_addr    = '0;
  logic [5:0]                  tq_cnt_addr      = '0;
  logic                        tq_cnt_clear     = 1'b0;
  logic [SCAN_CHAINS_QUAD-1:0] scan_in;
  logic [SCAN_CHAINS_QUAD-1:0] scan_out;

  // Outputs not observed
  logic [LANE_BITS*L-1:0]      ln_tx_data;
  logic [L-1:0]                ln_tx_valid;
  logic [L-1:0]                ln_rx_slip;
  logic [WORD_BITS*L-1:0]      tq_rx_word;
  logic [L-1:0]                tq_rx_ctrl;
  logic [L-1:0]                tq_rx_wr;
  logic [L-1:0]                tq_rx_wr_first;
  logic [L-1:0]                tq_rx_locked;
  logic [NUM_LANES-1:0]        tq_rx_mask;
  logic                        tq_rx_mask_valid;
  logic [31:0]                 tq_cnt_data;

  ilkn16_quad dut (.*);

  logic done;

  scan_shifter #(.CHAINS(SCAN_CHAINS_QUAD)) u_shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
