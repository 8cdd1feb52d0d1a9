// -----------------------------------------------------------------------------
// quad_counters.sv : lane counter read port of the quads
// -----------------------------------------------------------------------------

module quad_counters
  import ilkn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [5:0]              tq_cnt_addr,
  input  logic                    tq_cnt_clear,
  output logic [NUM_QUADS*32-1:0] tq_cnt_data,
  output int                      clear_pulses
);

  localparam int COUNTERS = 5;

  // Counters hold a fixed pattern until cleared, and the bench fills them again
  logic [NUM_QUADS-1:0] filled = '0;
  logic [5:0]           address;
  logic                 clear;

  function automatic logic [31:0] pattern(int quad, int lane, int counter);
    return 32'h1357_0000 ^ 32'(quad << 12) ^ 32'(lane << 6) ^ 32'(counter + 1);
  endfunction

  function automatic logic [31:0] expected(int lane, int counter);
    int quad = lane / LANES_PER_QUAD;
    if (lane >= NUM_LANES || counter >= COUNTERS || !filled[quad]) return '0;
    return pattern(quad, lane % LANES_PER_QUAD, counter);
  endfunction

  task automatic fill();
    filled = '1;
  endtask

  initial clear_pulses = 0;

  // Address and clear are registered at the quad's edge, and the selected
  // counter one edge later
  always @(posedge clk) begin
    if (!rst_n) begin
      clear       <= 1'b0;
      filled      <= '0;
      tq_cnt_data <= '0;
    end else begin
      if (tq_cnt_clear) clear_pulses <= clear_pulses + 1;
      clear   <= tq_cnt_clear;
      address <= tq_cnt_addr;
      if (clear) filled <= '0;
      for (int quad = 0; quad < NUM_QUADS; quad++) begin
        tq_cnt_data[quad*32 +: 32] <= (int'(address[5:3]) < LANES_PER_QUAD && int'(address[2:0]) < COUNTERS
                                       && filled[quad]) ? pattern(quad, int'(address[5:3]), int'(address[2:0]))
                                                        : '0;
      end
    end
  end

endmodule
