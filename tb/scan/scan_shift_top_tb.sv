// -----------------------------------------------------------------------------
// scan_shift_top_tb.sv : scan shift of the ilkn16_top netlist with its quads
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_top_tb;

  import ilkn_pkg::*;

  // Both shift clocks at 200 MHz, edges in the same time step
  logic core_clk = 1'b1;
  logic hclk     = 1'b1;
  always #2.5 begin
    core_clk = ~core_clk;
    hclk     = ~hclk;
  end

  // Shift mode, functional inputs held at 0
  logic                             scan_en     = 1'b1;
  logic                             test_mode   = 1'b1;
  logic                             core_rst_n  = 1'b1;
  logic                             hresetn     = 1'b1;
  logic [LANE_BITS*NUM_LANES-1:0]   ln_rx_data  = '0;
  logic [NUM_LANES-1:0]             ln_rx_valid = '0;
  logic                             us_tx_valid = 1'b0;
  logic [255:0]                     us_tx_data  = '0;
  logic                             us_tx_sop   = 1'b0;
  logic                             us_tx_eop   = 1'b0;
  logic [4:0]                       us_tx_bytes = '0;
  logic                             us_tx_err   = 1'b0;
  logic [2:0]                       us_tx_chan  = '0;
  logic [NUM_CHANNELS-1:0]          us_fc_xoff  = '0;
  logic                             ahb_hsel    = 1'b0;
  logic [11:0]                      ahb_haddr   = '0;
  logic [1:0]                       ahb_htrans  = '0;
  logic                             ahb_hwrite  = 1'b0;
  logic [2:0]                       ahb_hsize   = '0;
  logic [31:0]                      ahb_hwdata  = '0;
  logic                             ahb_hready  = 1'b1;
  logic [SCAN_CHAINS_TOP-1:0]       scan_in;
  logic [SCAN_CHAINS_TOP-1:0]       scan_out;

  // Outputs not observed
  logic [LANE_BITS*NUM_LANES-1:0]   ln_tx_data;
  logic [NUM_LANES-1:0]             ln_tx_valid;
  logic [NUM_LANES-1:0]             ln_rx_slip;
  logic [NUM_CHANNELS-1:0]          us_tx_ready;
  logic [SEGMENTS-1:0]              us_rx_valid;
  logic [SEGMENTS*64-1:0]           us_rx_data;
  logic [SEGMENTS*CHANNEL_BITS-1:0] us_rx_chan;
  logic [SEGMENTS-1:0]              us_rx_sop;
  logic [SEGMENTS-1:0]              us_rx_eop;
  logic [SEGMENTS*3-1:0]            us_rx_bytes;
  logic [SEGMENTS-1:0]              us_rx_err;
  logic                             ahb_hreadyout;
  logic                             ahb_hresp;
  logic [31:0]                      ahb_hrdata;

  ilkn16_top dut (.*);

  logic done;

  scan_shifter #(.CHAINS(SCAN_CHAINS_TOP)) u_shifter (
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
