// -----------------------------------------------------------------------------
// lane_monitor.sv : decodes and checks every transmitted lane word
// -----------------------------------------------------------------------------

module lane_monitor
  import ilkn_ref_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  longint                      cycle,
  input  logic [67*LANES-1:0]         ln_tx_data,
  input  logic [LANES-1:0]            ln_tx_valid,
  input  int                          mfl,
  input  int                          mfl_before,
  input  logic                        mfl_switch,
  input  logic                        mfl_free,
  output logic [LANES-1:0]            word_valid,
  output logic [LANES-1:0][66:0]      word_line,
  output logic [LANES-1:0][2:0]       word_kind,
  output logic [LANES-1:0][1:0]       word_header,
  output logic [LANES-1:0][63:0]      word_clear,
  output logic [LANES-1:0][31:0]      word_count,
  output longint                      word_cycle,
  output logic [LANES-1:0][LANES-1:0] announced_mask,
  output logic [LANES-1:0][1:0]       announced_status,
  output int                          errors
);

  // Lane state
  logic [57:0]  state     [LANES];
  int           disparity [LANES];
  int           position  [LANES];
  logic         framed    [LANES];
  logic [31:0]  crc       [LANES];
  int unsigned  count     [LANES];

  // Cadence history of lane 0, one bit per cycle
  logic [CADENCE_CYCLES-1:0] history;
  int                        history_fill;
  int                        gap;

  task automatic fail(int lane, string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d lane %0d word %0d: %s", cycle, lane, count[lane], message);
    end
  endtask

  initial errors = 0;

  always_ff @(posedge clk) begin
    word_valid <= '0;

    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        state[lane]     <= scrambler_seed(lane);
        disparity[lane] <= 0;
        position[lane]  <= 0;
        framed[lane]    <= 1'b0;
        crc[lane]       <= '1;
        count[lane]     <= 0;
      end
      announced_mask   <= '1;
      announced_status <= '0;
      history          <= '0;
      history_fill     <= 0;
      gap              <= 0;
    end else begin

      // Cadence: all lanes together, 25 words in every 134 cycles
      if (ln_tx_valid != '0 && ln_tx_valid != '1) begin
        fail(0, $sformatf("ln_tx_valid differs between lanes: %h", ln_tx_valid));
      end
      history <= {history[CADENCE_CYCLES-2:0], ln_tx_valid[0]};
      if (ln_tx_valid[0] || history_fill > 0) begin
        if (history_fill < CADENCE_CYCLES) begin
          history_fill <= history_fill + 1;
        end else if ($countones({history[CADENCE_CYCLES-2:0], ln_tx_valid[0]}) != CADENCE_WORDS) begin
          fail(0, "ln_tx_valid is not 25 words in 134 cycles");
        end
        gap <= ln_tx_valid[0] ? 1 : gap + 1;
        if (ln_tx_valid[0] && history_fill > 0 && gap != 5 && gap != 6) begin
          fail(0, $sformatf("ln_tx_valid gap of %0d cycles", gap));
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (ln_tx_valid[lane]) begin
          logic [66:0] line;
          logic [65:0] formed;
          logic [63:0] clear;
          logic [2:0]  kind;
          logic [57:0] next_state;
          int          next_position;
          logic [63:0] descrambled;

          line       = ln_tx_data[67*lane +: 67];
          formed     = decode(line);
          kind       = KIND_PAYLOAD;
          clear      = formed[63:0];
          next_state = scrambler_advance(state[lane]);

          if ($isunknown(line)) fail(lane, $sformatf("unknown bits in %h", line));

          // Encoder: inversion rule and disparity bound
          if (line[66] != invert_needed(disparity[lane], formed)) begin
            fail(lane, $sformatf("inversion flag %0d with running disparity %0d", line[66], disparity[lane]));
          end
          disparity[lane] <= disparity[lane] + balance(line, 67);
          if (disparity[lane] > 65 || disparity[lane] < -65) begin
            fail(lane, $sformatf("running disparity %0d out of bounds", disparity[lane]));
          end
          if (formed[65:64] != HEADER_DATA && formed[65:64] != HEADER_CONTROL) begin
            fail(lane, $sformatf("invalid sync header %b", formed[65:64]));
          end

          // Framing position
          if (!framed[lane]) begin
            if (formed != {HEADER_CONTROL, SYNC_WORD}) begin
              fail(lane, "first word after reset is not a synchronization word");
            end
            kind = KIND_SYNC;
          end else if (position[lane] < 3) begin
            kind = frame_kind(position[lane], 8192);
          end else begin
            descrambled = scramble(state[lane], formed[63:0]).word;
            if (formed[65:64] == HEADER_CONTROL && !descrambled[63]) begin
              kind = KIND_DIAG;
            end
            // While MF_LEN changes, the metaframe in progress keeps the old length
            if (kind == KIND_DIAG && !mfl_free && position[lane] != mfl - 1 &&
                !(mfl_switch && position[lane] == mfl_before - 1)) begin
              fail(lane, $sformatf("diagnostic word at position %0d, MFL %0d", position[lane], mfl));
            end
            if (kind != KIND_DIAG && !mfl_free && !mfl_switch && position[lane] == mfl - 1) begin
              fail(lane, $sformatf("no diagnostic word at position %0d", position[lane]));
            end
            if (position[lane] >= 8191) begin
              fail(lane, "metaframe longer than 8192 words");
            end
          end
          if (kind != KIND_PAYLOAD && formed[65:64] != HEADER_CONTROL) begin
            fail(lane, "framing word without a control header");
          end

          // Scrambler, framing word contents and CRC32
          next_position = position[lane] + 1;
          case (kind)
            KIND_SYNC: begin
              if (formed[63:0] != SYNC_WORD) fail(lane, "synchronization word missing");
              crc[lane]     <= crc32_update('1, SYNC_WORD);
              next_position = 1;
            end
            KIND_SCRAM: begin
              if (formed[63:0] != scram_word(state[lane])) begin
                fail(lane, $sformatf("scrambler state word %h, expected %h",
                                     formed[63:0], scram_word(state[lane])));
              end
              crc[lane] <= crc32_update(crc[lane], {formed[63:58], 58'd0});
            end
            KIND_SKIP: begin
              clear = scramble(state[lane], formed[63:0]).word;
              if (clear != SKIP_WORD) fail(lane, $sformatf("skip word %h", clear));
              crc[lane] <= crc32_update(crc[lane], clear);
            end
            KIND_DIAG: begin
              clear = scramble(state[lane], formed[63:0]).word;
              if (clear[63:58] != DIAG_TYPE) fail(lane, "diagnostic word type");
              if (clear[57-LANES:34] != '0) fail(lane, "diagnostic reserved bits set");
              if (clear[57 -: LANES] == '0) fail(lane, "diagnostic word announces an empty mask");
              if (clear[31:0] != ~crc32_update(crc[lane], {clear[63:32], 32'd0})) begin
                fail(lane, "diagnostic word CRC32");
              end
              announced_mask[lane]   <= clear[57 -: LANES];
              announced_status[lane] <= clear[33:32];
              next_position = 0;
            end
            default: begin
              clear = scramble(state[lane], formed[63:0]).word;
              if (formed[65:64] == HEADER_CONTROL && !clear[63]) fail(lane, "framing word in a payload slot");
              crc[lane] <= crc32_update(crc[lane], clear);
            end
          endcase

          framed[lane]   <= 1'b1;
          position[lane] <= next_position;
          state[lane]    <= next_state;
          count[lane]    <= count[lane] + 1;

          word_valid[lane]  <= 1'b1;
          word_line[lane]   <= line;
          word_kind[lane]   <= kind;
          word_header[lane] <= formed[65:64];
          word_clear[lane]  <= clear;
          word_count[lane]  <= count[lane];
        end
      end
      word_cycle <= cycle;
    end
  end

endmodule
