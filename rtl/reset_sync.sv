// -----------------------------------------------------------------------------
// reset_sync.sv : asynchronous assert, synchronous release reset
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // Test-mode select, kept as one cell so that case analysis on test_mode
  // cuts the raw pin from the synchronous reset fanout. No inverted select is
  // needed because the raw pin clears stable asynchronously: in test mode the
  // output follows rst_n_in, and in functional mode it is stable.
  AO21x2_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B  (stable),
    .Y  (rst_n_out)
  );

endmodule
