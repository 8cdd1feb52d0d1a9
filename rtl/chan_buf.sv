// -----------------------------------------------------------------------------
// chan_buf.sv : per-channel beat buffer, four macros and sideband
// -----------------------------------------------------------------------------

module chan_buf
  import ilkn_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  // Write port
  input  logic                                wr_en,
  input  logic [6:0]                          wr_addr,
  input  logic [SEGMENTS*64-1:0]              wr_data,
  input  logic [7:0]                          wr_side,

  // Read port, data in the cycle after the read edge
  input  logic                                rd_en,
  input  logic [6:0]                          rd_addr,
  output logic [SEGMENTS*64-1:0]              rd_data,

  // Sideband of the beat at the head of each channel
  input  logic [NUM_CHANNELS-1:0][3:0]        head_slot,
  output logic [NUM_CHANNELS-1:0][7:0]        head_side
);

  // ---------------------------------------------------------------------------
  // Data macros, word i of a beat in macro i
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < SEGMENTS; i++) begin : g_macro
    sram_2p_128x64 u_sram (
      .clk   (clk),
      .wen   (wr_en),
      .waddr (wr_addr),
      .wdata (wr_data[i*64 +: 64]),
      .ren   (rd_en),
      .raddr (rd_addr),
      .rdata (rd_data[i*64 +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Sideband flops, one clock gate per channel
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_side
    logic             gated_clk;
    logic [15:0][7:0] side;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_en && wr_addr[6:4] == 3'(c)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int s = 0; s < 16; s++) begin
        if (wr_addr[3:0] == 4'(s)) begin
          side[s] <= wr_side;
        end
      end
    end

    // Head sideband, with the write of this edge passed through
    always_ff @(posedge clk) begin
      if (wr_en && wr_addr == {3'(c), head_slot[c]}) begin
        head_side[c] <= wr_side;
      end else begin
        head_side[c] <= side[head_slot[c]];
      end
    end
  end

endmodule
