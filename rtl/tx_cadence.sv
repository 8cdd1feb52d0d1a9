// -----------------------------------------------------------------------------
// tx_cadence.sv : transmit slots, metaframe position and mask switch
// -----------------------------------------------------------------------------

module tx_cadence
  import ilkn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [13:0]                   cfg_mfl,
  input  logic [NUM_LANES-1:0]          cfg_mask_next,

  // Lane slots
  output logic                          tq_tx_slot,
  output logic [2:0]                    tq_tx_kind,
  output logic [NUM_LANES-1:0]          tq_tx_mask_next,
  output logic [NUM_LANES-1:0]          tx_mask_active,
  output logic                          tx_switch_pending,

  // Row groups for framer stage A at the next edge, and at the one after
  output logic                          group_valid,
  output logic [ROW_GROUP_BITS-1:0]     group_index,
  output logic [2:0]                    group_size,
  output logic [2:0]                    group_size_next,

  // A beat sampled at the edge after next reaches the lanes within the bound
  output logic                          accept_next
);

  // The slot sequence is computed LEAD edges ahead and shifted down a pipe, so
  // that the framer and the ready decision can see the slots to come.
  localparam int         LEAD       = 12;
  localparam int         SLOT_EDGE  = 2;
  localparam logic [7:0] PHASE_STEP = 8'(CADENCE_WORDS);
  localparam logic [7:0] PHASE_WRAP = 8'(CADENCE_CYCLES - CADENCE_WORDS);
  localparam logic [2:0] NO_SLOT    = 3'b111;

  // ---------------------------------------------------------------------------
  // Cadence and metaframe position, LEAD edges ahead
  // ---------------------------------------------------------------------------
  // Edge c carries a slot when 25c mod 134 is 0 or above 109, which is word k
  // of the period at cycle floor(134k/25). MF_LEN is taken with the last word
  // of a metaframe, so the metaframe in progress keeps its length.
  logic [7:0]  phase;
  logic [7:0]  phase_next;
  logic        lead_slot;
  logic [13:0] word_count;
  logic [13:0] last_count;
  logic        last_word;
  logic [2:0]  lead_kind;

  assign phase_next = (phase >= PHASE_WRAP) ? phase - PHASE_WRAP : phase + PHASE_STEP;
  assign lead_slot  = phase_next == 8'd0 || phase_next > PHASE_WRAP;
  assign last_word  = word_count == last_count;

  always_comb begin
    case (word_count)
      14'd0:   lead_kind = KIND_SYNC;
      14'd1:   lead_kind = KIND_SCRAM;
      14'd2:   lead_kind = KIND_SKIP;
      default: lead_kind = last_word ? KIND_DIAG : KIND_PAYLOAD;
    endcase
  end

  logic [LEAD:SLOT_EDGE][2:0] pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= '0;
      word_count <= '0;
      last_count <= 14'(MFL_DEFAULT - 1);
      pipe       <= {(LEAD - SLOT_EDGE + 1){NO_SLOT}};
    end else begin
      phase      <= phase_next;
      pipe[LEAD] <= lead_slot ? lead_kind : NO_SLOT;
      for (int k = SLOT_EDGE; k < LEAD; k++) begin
        pipe[k] <= pipe[k+1];
      end
      if (lead_slot) begin
        word_count <= last_word ? 14'd0 : word_count + 14'd1;
      end
      if (lead_slot && last_word) begin
        last_count <= cfg_mfl - 14'd1;
      end
    end
  end

  logic [LEAD:SLOT_EDGE] payload;

  always_comb begin
    for (int k = SLOT_EDGE; k <= LEAD; k++) begin
      payload[k] = pipe[k] == KIND_PAYLOAD;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot strobe and lane mask
  // ---------------------------------------------------------------------------
  // The mask is sampled at every slot but the diagnostic one, so it stands still
  // for at least five cycles around each diagnostic slot.
  logic                 slot_now;
  logic [NUM_LANES-1:0] mask_sent;

  assign slot_now = pipe[SLOT_EDGE] != NO_SLOT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tq_tx_slot        <= 1'b0;
      tq_tx_kind        <= KIND_PAYLOAD;
      tq_tx_mask_next   <= '1;
      mask_sent         <= '1;
      tx_mask_active    <= '1;
      tx_switch_pending <= 1'b0;
    end else begin
      tq_tx_slot        <= slot_now;
      tq_tx_kind        <= slot_now ? pipe[SLOT_EDGE] : KIND_PAYLOAD;
      tx_switch_pending <= cfg_mask_next != tx_mask_active || mask_sent != tx_mask_active;
      if (slot_now) begin
        if (pipe[SLOT_EDGE] == KIND_DIAG) begin
          mask_sent <= tq_tx_mask_next;
        end else begin
          tq_tx_mask_next <= cfg_mask_next;
        end
        if (pipe[SLOT_EDGE] == KIND_SYNC) begin
          tx_mask_active <= mask_sent;
        end
      end
    end
  end

  // Row shape of the announced mask, counted in the slots before the switch
  logic [4:0] sent_lanes;
  logic [2:0] sent_groups;
  logic [2:0] sent_last_size;

  always_ff @(posedge clk) begin
    logic [4:0] total;
    if (!rst_n) begin
      sent_lanes     <= 5'(NUM_LANES);
      sent_groups    <= 3'(ROW_GROUPS);
      sent_last_size <= 3'(NUM_LANES - SEGMENTS * (ROW_GROUPS - 1));
    end else begin
      total = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        total = total + 5'(mask_sent[l]);
      end
      sent_lanes     <= total;
      sent_groups    <= 3'((sent_lanes + 5'd3) >> 2);
      sent_last_size <= 3'(sent_lanes - 5'd1) % 3'd4 + 3'd1;
    end
  end

  // Row shape of the active mask, taken the edge after the switch
  logic       switched;
  logic [4:0] lanes_on;
  logic [2:0] groups;
  logic [2:0] last_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switched  <= 1'b0;
      lanes_on  <= 5'(NUM_LANES);
      groups    <= 3'(ROW_GROUPS);
      last_size <= 3'(NUM_LANES - SEGMENTS * (ROW_GROUPS - 1));
    end else begin
      switched <= slot_now && pipe[SLOT_EDGE] == KIND_SYNC;
      if (switched) begin
        lanes_on  <= sent_lanes;
        groups    <= sent_groups;
        last_size <= sent_last_size;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row groups
  // ---------------------------------------------------------------------------
  // Group g of a row is taken by framer stage A at edge X - groups - 2 + g and
  // loaded into the lanes two edges later, the last one just before slot X.
  logic                      row_start;
  logic                      group_valid_next;
  logic [ROW_GROUP_BITS-1:0] group_index_next;
  logic [ROW_GROUP_BITS-1:0] group_last;

  assign group_last = ROW_GROUP_BITS'(groups - 3'd1);

  // Row start one edge ahead, from the group count that the edge will hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_start <= 1'b0;
    end else begin
      row_start <= payload[4'(switched ? sent_groups : groups) + 4'd5];
    end
  end

  always_comb begin
    group_valid_next = 1'b0;
    group_index_next = '0;
    if (row_start) begin
      group_valid_next = 1'b1;
    end else if (group_valid && group_index != group_last) begin
      group_valid_next = 1'b1;
      group_index_next = group_index + 1'b1;
    end

    group_size_next = 3'd0;
    if (group_valid_next) begin
      group_size_next = (group_index_next == group_last) ? last_size : 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_index <= '0;
      group_size  <= '0;
    end else begin
      group_valid <= group_valid_next;
      group_index <= group_index_next;
      group_size  <= group_size_next;
    end
  end

  rows_apart : assert property (@(posedge clk) disable iff (!rst_n)
                                !(row_start && group_valid && group_index != group_last));

  // ---------------------------------------------------------------------------
  // Accept window
  // ---------------------------------------------------------------------------
  // A beat sampled at edge E places its burst control word at the first group
  // taken after E and its first word at the next position. That lands in the
  // first payload slot from E + 4 on, from E + 5 on when the row ends in a
  // single-word group, and in the second one with a single lane. The slot must
  // come by E + 10.
  logic [2:0] early_slots;
  logic       late_slot;

  always_comb begin
    early_slots = '0;
    for (int k = 6; k <= LEAD; k++) begin
      early_slots = early_slots + 3'(payload[k]);
    end
    late_slot = |payload[LEAD:7];

    if (lanes_on == 5'd1) begin
      accept_next = early_slots >= 3'd2;
    end else if (last_size == 3'd1) begin
      accept_next = late_slot;
    end else begin
      accept_next = early_slots != 3'd0;
    end
  end

endmodule
