// -----------------------------------------------------------------------------
// lane_counters.sv : five saturating 32-bit error counters
// -----------------------------------------------------------------------------

module lane_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [4:0]       events,
  output logic [4:0][31:0] counts
);

  for (genvar k = 0; k < 5; k++) begin : g_counter
    logic [31:0] count;
    logic        counter_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (events[k] | clear | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n || clear) begin
        count <= '0;
      end else if (count != '1) begin
        count <= count + 32'd1;
      end
    end

    assign counts[k] = count;
  end

endmodule
