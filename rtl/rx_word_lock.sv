// -----------------------------------------------------------------------------
// rx_word_lock.sv : sync header word lock and gearbox slip
// -----------------------------------------------------------------------------

module rx_word_lock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       word_valid,
  input  logic [1:0] header,
  output logic       locked,
  output logic       slip,
  output logic       header_error,
  output logic       lock_lost
);

  localparam int SETTLE_WORDS = 4;

  logic       header_ok;
  logic [5:0] good_count;
  logic [2:0] settle_count;
  logic [5:0] window_count;
  logic [3:0] bad_count;

  assign header_ok = header[1] ^ header[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      slip         <= 1'b0;
      header_error <= 1'b0;
      lock_lost    <= 1'b0;
      good_count   <= '0;
      settle_count <= '0;
      window_count <= '0;
      bad_count    <= '0;
    end else begin
      slip         <= 1'b0;
      header_error <= 1'b0;
      lock_lost    <= 1'b0;

      if (word_valid) begin
        // Hunt: 64 good headers in a row, slip on a bad one
        if (!locked) begin
          if (settle_count != 0) begin
            settle_count <= settle_count - 3'd1;
          end else if (header_ok) begin
            good_count <= good_count + 6'd1;
            if (good_count == 6'd63) begin
              locked       <= 1'b1;
              window_count <= '0;
              bad_count    <= '0;
            end
          end else begin
            slip         <= 1'b1;
            good_count   <= '0;
            settle_count <= 3'(SETTLE_WORDS);
          end

        // Locked: 16 bad headers in one window of 64 words lose lock
        end else begin
          window_count <= window_count + 6'd1;
          header_error <= !header_ok;
          if (!header_ok && bad_count == 4'd15) begin
            locked     <= 1'b0;
            lock_lost  <= 1'b1;
            good_count <= '0;
          end else if (window_count == 6'd63) begin
            bad_count <= '0;
          end else if (!header_ok) begin
            bad_count <= bad_count + 4'd1;
          end
        end
      end
    end
  end

endmodule
