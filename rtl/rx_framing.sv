// -----------------------------------------------------------------------------
// rx_framing.sv : receive metaframe lock and word position
// -----------------------------------------------------------------------------

module rx_framing
  import ilkn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] cfg_mfl,
  input  logic        word_locked,
  input  logic        word_valid,
  input  logic        word_sync,
  input  logic        word_ctrl,
  input  logic [5:0]  word_type,
  output logic        tracking,
  output logic        locked,
  output logic        word_start,
  output logic        expect_sync,
  output logic        expect_scram,
  output logic        expect_first,
  output logic        expect_payload,
  output logic        expect_diag,
  output logic        framing_error
);

  localparam int SYNCS_TO_LOCK   = 4;
  localparam int MISSES_TO_UNLOCK = 4;
  localparam logic [5:0] SKIP_TYPE = SKIP_WORD[63:58];

  logic [12:0] position;
  logic [12:0] last_position;
  logic [1:0]  sync_count;
  logic [1:0]  miss_count;
  logic        expect_skip;
  logic        out_of_place;

  // Position 0 is a found synchronization word while hunting, else the
  // expected one (kept while locked even if the word is missing)
  assign word_start = tracking ? expect_sync : word_sync;

  assign out_of_place = (expect_sync    && !word_sync)
                     || (expect_scram   && !(word_ctrl && word_type == SCRAM_TYPE))
                     || (expect_skip    && !(word_ctrl && word_type == SKIP_TYPE))
                     || (expect_diag    && !(word_ctrl && word_type == DIAG_TYPE))
                     || (expect_payload && word_ctrl && !word_type[5]);

  // ---------------------------------------------------------------------------
  // Lock state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking      <= 1'b0;
      locked        <= 1'b0;
      sync_count    <= '0;
      miss_count    <= '0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= word_valid && locked && out_of_place;

      if (!word_locked) begin
        tracking <= 1'b0;
        locked   <= 1'b0;
      end else if (word_valid) begin
        // Hunt for a synchronization word
        if (!tracking) begin
          if (word_sync) begin
            tracking   <= 1'b1;
            sync_count <= 2'd1;
          end

        // Count synchronization words at metaframe spacing
        end else if (!locked) begin
          if (expect_sync && word_sync) begin
            sync_count <= sync_count + 2'd1;
            if (sync_count == 2'(SYNCS_TO_LOCK - 1)) begin
              locked     <= 1'b1;
              miss_count <= '0;
            end
          end else if (expect_sync) begin
            tracking <= 1'b0;
          end

        // Locked: consecutive missing words lose lock
        end else if (expect_sync) begin
          if (word_sync) begin
            miss_count <= '0;
          end else if (miss_count == 2'(MISSES_TO_UNLOCK - 1)) begin
            tracking <= 1'b0;
            locked   <= 1'b0;
          end else begin
            miss_count <= miss_count + 2'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word position and the next word's slot
  // ---------------------------------------------------------------------------

  // The length is taken at every metaframe start, so a new MF_LEN applies
  // from the next boundary
  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_start) begin
        position      <= '0;
        last_position <= 13'(cfg_mfl - 14'd1);
      end else begin
        position <= position + 13'd1;
      end
    end
  end

  // Flags for the word after the one at position; ready two edges after
  // a word, well before the next word arrives
  always_ff @(posedge clk) begin
    expect_sync    <= position == last_position;
    expect_scram   <= position == 13'd0;
    expect_skip    <= position == 13'd1;
    expect_first   <= position == 13'd2;
    expect_payload <= position >= 13'd2 && position < last_position - 13'd1;
    expect_diag    <= position == last_position - 13'd1;
  end

endmodule
