// -----------------------------------------------------------------------------
// tx_ingress.sv : transmit input register, ready and buffer write
// -----------------------------------------------------------------------------

module tx_ingress
  import ilkn_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // User bus
  input  logic                                us_tx_valid,
  output logic [NUM_CHANNELS-1:0]             us_tx_ready,
  input  logic [SEGMENTS*64-1:0]              us_tx_data,
  input  logic                                us_tx_sop,
  input  logic                                us_tx_eop,
  input  logic [4:0]                          us_tx_bytes,
  input  logic                                us_tx_err,
  input  logic [2:0]                          us_tx_chan,
  input  logic [NUM_CHANNELS-1:0]             us_fc_xoff,

  // Accept window for the beat after next, from the cadence
  input  logic                                accept_next,

  // Input register
  output logic                                in_valid,
  output logic [SEGMENTS*64-1:0]              in_data,
  output logic                                in_sop,
  output logic                                in_eop,
  output logic [4:0]                          in_bytes,
  output logic                                in_err,
  output logic [2:0]                          in_chan,
  output logic [NUM_CHANNELS-1:0]             xon_near,

  // Buffer pointers, {wrap, slot}
  input  logic                                bypass,
  input  logic [NUM_CHANNELS-1:0][4:0]        rd_ptr,
  output logic [NUM_CHANNELS-1:0][4:0]        wr_ptr,

  // Buffer write port
  output logic                                wr_en,
  output logic [6:0]                          wr_addr,
  output logic [SEGMENTS*64-1:0]              wr_data,
  output logic [7:0]                          wr_side
);

  localparam logic [5:0] BEATS_PER_CHANNEL = 6'd16;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic accept;

  assign accept = us_tx_valid && us_tx_ready[us_tx_chan];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      xon_near <= '1;
    end else begin
      in_valid <= accept;
      xon_near <= ~us_fc_xoff;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= us_tx_data;
    in_sop   <= us_tx_sop;
    in_eop   <= us_tx_eop;
    in_bytes <= us_tx_bytes;
    in_err   <= us_tx_err;
    in_chan  <= us_tx_chan;
  end

  // ---------------------------------------------------------------------------
  // Ready per channel
  // ---------------------------------------------------------------------------
  // The count reserves the beat in the input register, a beat that may be
  // taken at this edge and the one that the new ready allows. Ready comes
  // straight from its flop, so it falls one edge after reset is asserted.
  // The held count is taken at the pointers' own width, because their
  // difference counts modulo 32.
  always_ff @(posedge clk) begin
    logic [4:0] held;
    logic [5:0] reserved;
    if (!rst_n) begin
      us_tx_ready <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        held       = wr_ptr[c] - rd_ptr[c];
        reserved   = 6'(held) + 6'(in_valid && in_chan == 3'(c)) + 6'(us_tx_ready[c]) + 6'd1;
        us_tx_ready[c] <= accept_next && reserved <= BEATS_PER_CHANNEL;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write
  // ---------------------------------------------------------------------------
  assign wr_en   = in_valid && !bypass;
  assign wr_addr = {in_chan, wr_ptr[in_chan][3:0]};
  assign wr_data = in_data;
  assign wr_side = {in_sop, in_eop, in_err, in_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
    end else if (wr_en) begin
      wr_ptr[in_chan] <= wr_ptr[in_chan] + 5'd1;
    end
  end

endmodule
