// -----------------------------------------------------------------------------
// deskew.sv : per-lane deskew buffer with control flags
// -----------------------------------------------------------------------------

module deskew (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        write_ctrl,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  output logic        read_ctrl
);

  logic [63:0] ctrl_flags;
  logic        flag_clock;

  sram_2p_64x64 u_buffer (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_data),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_data)
  );

  // Control flags
  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    for (int i = 0; i < 64; i++) begin
      if (write_addr == 6'(i)) begin
        ctrl_flags[i] <= write_ctrl;
      end
    end
  end

  // Read like the macro: old entry on a same-address write, hold when idle
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_ctrl <= ctrl_flags[read_addr];
    end
  end

endmodule
