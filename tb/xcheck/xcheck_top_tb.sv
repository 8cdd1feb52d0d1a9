// -----------------------------------------------------------------------------
// xcheck_top_tb.sv : unknown control outputs of ilkn16_top after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_top_tb;

  import ilkn_pkg::*;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES   = 12000;

  // core_clk at 1 GHz, hclk at 250 MHz on an unrelated phase
  logic core_clk = 1'b1;
  logic hclk     = 1'b1;
  always #0.5 core_clk = ~core_clk;
  initial begin
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  // Functional mode, idle inputs
  logic                             scan_en     = 1'b0;
  logic                             test_mode   = 1'b0;
  logic                             core_rst_n  = 1'b0;
  logic                             hresetn     = 1'b0;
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
  logic [SCAN_CHAINS_TOP-1:0]       scan_in     = '0;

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
  logic [SCAN_CHAINS_TOP-1:0]       scan_out;

  ilkn16_top dut (.*);

  // Unknown outputs, with the time each was first seen
  realtime first_unknown [string];
  bit      data_unknown  [string];

  task automatic control(string name, bit unknown);
    if (unknown && !first_unknown.exists(name)) first_unknown[name] = $realtime;
  endtask

  task automatic data(string name, bit unknown);
    data_unknown[name] = unknown;
  endtask

  // Handshakes, frame markers and lane strobes, which a neighbour acts on in
  // every cycle. The fields of a receive segment (data, channel, byte count,
  // error) count only under us_rx_valid, ahb_hrdata only in a read data
  // phase, ln_tx_data only under ln_tx_valid, and scan_out in shift mode.
  // These are reported, not checked.
  task automatic sample();
    control("us_tx_ready",   $isunknown(us_tx_ready));
    control("us_rx_valid",   $isunknown(us_rx_valid));
    control("us_rx_sop",     $isunknown(us_rx_sop));
    control("us_rx_eop",     $isunknown(us_rx_eop));
    control("ln_tx_valid",   $isunknown(ln_tx_valid));
    control("ln_rx_slip",    $isunknown(ln_rx_slip));
    control("ahb_hreadyout", $isunknown(ahb_hreadyout));
    control("ahb_hresp",     $isunknown(ahb_hresp));
    data("ln_tx_data",  $isunknown(ln_tx_data));
    data("us_rx_data",  $isunknown(us_rx_data));
    data("us_rx_chan",  $isunknown(us_rx_chan));
    data("us_rx_bytes", $isunknown(us_rx_bytes));
    data("us_rx_err",   $isunknown(us_rx_err));
    data("ahb_hrdata",  $isunknown(ahb_hrdata));
    data("scan_out",    $isunknown(scan_out));
  endtask

  // Both resets with the clocks running, released 100 ps after an edge of
  // their own clock, then idle
  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) sample();
    fork
      @(posedge core_clk) #0.1 core_rst_n = 1'b1;
      @(posedge hclk) #0.1 hresetn = 1'b1;
    join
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
      $display("XCHECK PASS  8 control outputs known from the end of reset for %0d cycles", RUN_CYCLES);
    end
    $finish;
  end

endmodule
