// -----------------------------------------------------------------------------
// counters_tb.sv : top-level bench with preloaded error counters
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module counters_tb;

  ilkn_tb u_bench ();

  // Start values are deposited at a falling edge of core_clk, where no
  // counter is being clocked. A counter's clock is gated by its events, so
  // the value stands until the next event.
  always @(posedge u_bench.preload_request) begin
    @(negedge u_bench.core_clk);
    u_bench.dut.u_csr.crc24_errors = u_bench.preload_crc24;
    @(posedge u_bench.core_clk);
    u_bench.preload_done = 1'b1;
  end

  for (genvar lane = 0; lane < ilkn_pkg::LANES_PER_QUAD; lane++) begin : g_lane
    for (genvar counter = 0; counter < 5; counter++) begin : g_counter
      always @(posedge u_bench.preload_request) begin
        @(negedge u_bench.core_clk);
        u_bench.dut.u_quad0.g_lane[lane].u_counters.g_counter[counter].count = u_bench.preload_lanes;
        u_bench.dut.u_quad1.g_lane[lane].u_counters.g_counter[counter].count = u_bench.preload_lanes;
        u_bench.dut.u_quad2.g_lane[lane].u_counters.g_counter[counter].count = u_bench.preload_lanes;
        u_bench.dut.u_quad3.g_lane[lane].u_counters.g_counter[counter].count = u_bench.preload_lanes;
      end
    end
  end

endmodule
