// -----------------------------------------------------------------------------
// xcheck_quad_tb.sv : unknown control outputs of ilkn16_quad after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_quad_tb;

  import ilkn_pkg::*;

  localparam int L            = LANES_PER_QUAD;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 12000;

  logic core_clk = 1'b1;
  always #0.5 core_clk = ~core_clk;

  // Functional mode, idle inputs
  logic                        scan_en          = 1'b0;
  logic                        test_mode        = 1'b0;
  logic                        tq_rst_n         = 1'b0;
  logic [4:0]                  tq_lane_base     = '0;
  logic [13:0]                 tq_cfg_mfl       = 14'(MFL_DEFAULT);
  logic [LANE_BITS*L-1:0]      ln_rx_data       = '0;
  logic [L-1:0]                ln_rx_valid      = '0;
  logic [WORD_BITS*L-1:0]      tq_tx_word       = '0;
  logic [L-1:0]                tq_tx_ctrl       = '0;
  logic [L-1:0]                tq_tx_load       = '0;
  logic                        tq_tx_slot       = 1'b0;
  logic [2:0]                  tq_tx_kind       = '0;
  logic [NUM_LANES-1:0]        tq_tx_mask_next  = '1;
  logic                        tq_link_up       = 1'b0;
  logic [L-1:0]                tq_rx_rd_en      = '0;
  logic [5:0]                  tq_rx_rd_addr    = '0;
  logic [5:0]                  tq_cnt_addr      = '0;
  logic                        tq_cnt_clear     = 1'b0;
  logic [SCAN_CHAINS_QUAD-1:0] scan_in          = '0;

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
  logic [SCAN_CHAINS_QUAD-1:0] scan_out;

  ilkn16_quad dut (.*);

  // Unknown outputs, with the time each was first seen
  realtime first_unknown [string];
  bit      data_unknown  [string];

  task automatic control(string name, bit unknown);
    if (unknown && !first_unknown.exists(name)) first_unknown[name] = $realtime;
  endtask

  task automatic data(string name, bit unknown);
    data_unknown[name] = unknown;
  endtask

  // Strobes and flags that the top acts on, so they must be known from reset.
  // Data buses (ln_tx_data, tq_rx_word, tq_rx_mask, tq_cnt_data) are only
  // read under a strobe or after a register access, and scan_out matters in
  // shift mode only. These are reported, not checked.
  task automatic sample();
    control("ln_tx_valid",      $isunknown(ln_tx_valid));
    control("ln_rx_slip",       $isunknown(ln_rx_slip));
    control("tq_rx_ctrl",       $isunknown(tq_rx_ctrl));
    control("tq_rx_wr",         $isunknown(tq_rx_wr));
    control("tq_rx_wr_first",   $isunknown(tq_rx_wr_first));
    control("tq_rx_locked",     $isunknown(tq_rx_locked));
    control("tq_rx_mask_valid", $isunknown(tq_rx_mask_valid));
    data("ln_tx_data",  $isunknown(ln_tx_data));
    data("tq_rx_word",  $isunknown(tq_rx_word));
    data("tq_rx_mask",  $isunknown(tq_rx_mask));
    data("tq_cnt_data", $isunknown(tq_cnt_data));
    data("scan_out",    $isunknown(scan_out));
  endtask

  // Reset with the clock running, then idle
  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) sample();
    @(posedge core_clk) #0.1 tq_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk) sample();

    foreach (data_unknown[name]) begin
      $display("data     %s %s at the end (not checked)", name, data_unknown[name] ? "unknown" : "known");
    end
    if (first_unknown.size() != 0) begin
      foreach (first_unknown[name]) begin
        $display("XCHECK FAIL  %s unknown from %t", name, first_unknown[name]);
      end
      $error("XCHECK FAIL  %0d control outputs unknown", first_unknown.size());
    end else begin
      $display("XCHECK PASS  7 control outputs known from the end of reset for %0d cycles", RUN_CYCLES);
    end
    $finish;
  end

endmodule
