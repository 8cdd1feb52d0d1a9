// -----------------------------------------------------------------------------
// csr.sv : core-domain registers and lane counter read
// -----------------------------------------------------------------------------

module csr
  import ilkn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Crossing from the AHB side
  input  logic                          reg_req,
  input  logic [9:0]                    reg_addr,
  input  logic                          reg_write,
  input  logic [REG_DATA_BITS-1:0]      reg_wdata,
  output logic                          reg_ack,
  output logic                          reg_error,
  output logic [31:0]                   reg_rdata,

  // Configuration
  output logic [NUM_LANES-1:0]          cfg_mask,
  output logic [13:0]                   cfg_mfl,
  output logic [1:0]                    cfg_cal_len,

  // Status
  input  logic                          link_aligned,
  input  logic                          tx_switch_pending,
  input  logic [NUM_LANES-1:0]          lane_locked,
  input  logic [NUM_LANES-1:0]          tx_mask_active,
  input  logic [NUM_LANES-1:0]          rx_mask_active,
  input  logic [NUM_LANES-1:0]          align_set,
  input  logic [NUM_CHANNELS-1:0]       far_xon,
  input  logic [FAIL_COUNT_BITS-1:0] crc24_fail_count,
  input  logic [NUM_LANES-1:0]          lane_ahead,
  output logic [NUM_LANES-1:0]          lane_ahead_clear,

  // Lane counters in the quads
  output logic [5:0]                    tq_cnt_addr,
  output logic                          tq_cnt_clear,
  input  logic [NUM_QUADS*32-1:0]       tq_cnt_data
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  WORD_ID            = 10'h000;
  localparam logic [9:0]  WORD_LANE_MASK     = 10'h001;
  localparam logic [9:0]  WORD_MF_LEN        = 10'h002;
  localparam logic [9:0]  WORD_CAL_LEN       = 10'h003;
  localparam logic [9:0]  WORD_STATUS        = 10'h004;
  localparam logic [9:0]  WORD_LANE_LOCK     = 10'h005;
  localparam logic [9:0]  WORD_TX_MASK       = 10'h006;
  localparam logic [9:0]  WORD_RX_MASK       = 10'h007;
  localparam logic [9:0]  WORD_FAR_XON       = 10'h008;
  localparam logic [9:0]  WORD_CRC24_ERRORS  = 10'h009;
  localparam logic [9:0]  WORD_COUNTER_CLEAR = 10'h00A;
  localparam logic [9:0]  WORD_ALIGN_SET     = 10'h00B;
  localparam logic [9:0]  WORD_LANE_AHEAD    = 10'h00C;
  localparam logic [9:0]  WORD_COUNTER_BASE  = 10'h040;
  localparam int          COUNTERS_PER_LANE  = 5;
  localparam logic [31:0] ID_VALUE           = 32'h494C_4B4E;

  // An access lasts five cycles, as a lane counter needs to pass tq_cnt_addr,
  // the quad's input and output registers and the transport register, and
  // is answered one edge later.
  localparam logic [2:0]  ACCESS_LAST        = 3'd4;

  localparam int QUAD_BITS = $clog2(NUM_QUADS);

  // ---------------------------------------------------------------------------
  // Access sequencing
  // ---------------------------------------------------------------------------
  logic                     request;
  logic                     core_up;
  logic                     pending;
  logic                     busy;
  logic [2:0]               count;
  logic                     start;
  logic                     done;
  logic                     finish;
  logic                     access_clk;
  logic [9:0]               word;
  logic                     write;
  logic [REG_DATA_BITS-1:0] wdata;

  // Kept through a core reset, which must not make an answered request
  // look new again
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_req),
    .q     (request)
  );

  // One registered copy of the core reset decides every access and answer.
  // The reset asserts asynchronously, so flops that each sampled it could
  // disagree at one edge, and an answer could then carry an old read value.
  always_ff @(posedge clk) begin
    core_up <= rst_n;
  end

  assign pending = (request != reg_ack);
  assign start   = core_up & pending & ~busy & ~finish;
  assign done    = busy & (count == ACCESS_LAST);

  always_ff @(posedge clk) begin
    if (!core_up) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 3'd1;
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // Answer
  // reg_ack, reg_error and reg_rdata have no reset and change only for a
  // request, so a core reset never makes an answered request look new. The
  // answer follows one edge after the access writes or samples, where
  // reg_rdata is loaded. In reset a pending request is absorbed with an
  // error and no access. Copying the request into reg_ack in reset also
  // gives it a value at power-up. reg_error and reg_rdata stay unknown until
  // the first answer, and the AHB side never reads them before it.
  always_ff @(posedge clk) begin
    finish <= done;
  end

  always_ff @(posedge clk) begin
    if (!core_up) begin
      if (pending) begin
        reg_error <= 1'b1;
      end
      reg_ack <= request;
    end else if (finish) begin
      reg_error <= 1'b0;
      reg_ack   <= request;
    end
  end

  // Captured access and read data
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start | done),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  logic [31:0]          read_value;
  logic                 lane_ahead_hit;
  logic [NUM_LANES-1:0] lane_ahead_read;

  // LANE_AHEAD is ORed into the read data at the register's input, after
  // the lane counter path through read_value. Its term is zero outside the
  // last cycle of a LANE_AHEAD read.
  always_ff @(posedge access_clk) begin
    if (start) begin
      word  <= reg_addr;
      write <= reg_write;
      wdata <= reg_wdata;
    end
    if (done) begin
      reg_rdata <= (write ? '0 : read_value) | 32'(lane_ahead_read);
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [9:0]  counter_offset;
  logic [6:0]  counter_lane;
  logic [2:0]  counter_index;
  logic        counter_hit;
  logic        write_done;

  assign counter_offset = word - WORD_COUNTER_BASE;
  assign counter_lane   = counter_offset[9:3];
  assign counter_index  = counter_offset[2:0];
  assign counter_hit    = (word >= WORD_COUNTER_BASE) & (counter_lane < 7'(NUM_LANES))
                        & (counter_index < 3'(COUNTERS_PER_LANE));
  assign write_done     = done & write;

  // ---------------------------------------------------------------------------
  // LANE_AHEAD clear and read
  // ---------------------------------------------------------------------------
  assign lane_ahead_clear = {NUM_LANES{write_done & (word == WORD_LANE_AHEAD)}} & wdata[NUM_LANES-1:0];

  always_ff @(posedge clk) begin
    if (!core_up) begin
      lane_ahead_hit <= 1'b0;
    end else begin
      lane_ahead_hit <= busy & (count == ACCESS_LAST - 3'd1) & ~write & (word == WORD_LANE_AHEAD);
    end
  end

  assign lane_ahead_read = {NUM_LANES{lane_ahead_hit}} & lane_ahead;

  // ---------------------------------------------------------------------------
  // Lane counter read
  // ---------------------------------------------------------------------------
  logic [QUAD_BITS-1:0] counter_quad;
  logic [31:0]          counter_value;

  always_ff @(posedge clk) begin
    tq_cnt_addr  <= {3'(counter_lane % 7'(LANES_PER_QUAD)), counter_index};
    counter_quad <= QUAD_BITS'(counter_lane / 7'(LANES_PER_QUAD));
  end

  always_ff @(posedge clk) begin
    counter_value <= tq_cnt_data[counter_quad*32 +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tq_cnt_clear <= 1'b0;
    end else begin
      tq_cnt_clear <= write_done & (word == WORD_COUNTER_CLEAR);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic config_clk;
  logic mask_rejected;
  logic mfl_in_range;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Only multiples of 64 are taken. Otherwise the last rows of a metaframe
  // share deskew addresses with the first rows of the next one a few words
  // later, and a lane ahead by more than those few words would overwrite an
  // entry before the reference lane's row is read.
  assign mfl_in_range = (wdata[13:0] >= 14'(MFL_MIN)) & (wdata[13:0] <= 14'(MFL_MAX))
                      & (wdata[5:0] == 6'd0);

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_mask    <= '1;
      cfg_mfl     <= 14'(MFL_DEFAULT);
      cfg_cal_len <= 2'(CAL_LEN_DEFAULT / 16 - 1);
    end else begin
      if ((word == WORD_LANE_MASK) && (wdata[NUM_LANES-1:0] != '0)) begin
        cfg_mask <= wdata[NUM_LANES-1:0];
      end
      if ((word == WORD_MF_LEN) && mfl_in_range) begin
        cfg_mfl <= wdata[13:0];
      end
      if (word == WORD_CAL_LEN) begin
        cfg_cal_len <= wdata[1:0];
      end
    end
  end

  // Rejected mask write, sticky until written back as one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_rejected <= 1'b0;
    end else if (write_done) begin
      if ((word == WORD_LANE_MASK) && (wdata[NUM_LANES-1:0] == '0)) begin
        mask_rejected <= 1'b1;
      end else if ((word == WORD_STATUS) && wdata[2]) begin
        mask_rejected <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CRC24 error counter
  // ---------------------------------------------------------------------------
  logic        crc24_clk;
  logic        counter_clear;
  logic [31:0] crc24_errors;
  logic [32:0] crc24_sum;

  assign counter_clear = write_done & (word == WORD_COUNTER_CLEAR);
  assign crc24_sum     = {1'b0, crc24_errors} + 33'(crc24_fail_count);

  clock_gate u_crc24_gate (
    .clk         (clk),
    .enable      ((crc24_fail_count != '0) | counter_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (crc24_clk)
  );

  always_ff @(posedge crc24_clk) begin
    if (!rst_n || counter_clear) begin
      crc24_errors <= '0;
    end else if (crc24_sum[32]) begin
      crc24_errors <= '1;
    end else begin
      crc24_errors <= crc24_sum[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_LANE_MASK:    read_value[NUM_LANES-1:0] = cfg_mask;
      WORD_MF_LEN:       read_value[13:0] = cfg_mfl;
      WORD_CAL_LEN:      read_value[1:0] = cfg_cal_len;
      WORD_STATUS:       read_value[2:0] = {mask_rejected, tx_switch_pending, link_aligned};
      WORD_LANE_LOCK:    read_value[NUM_LANES-1:0] = lane_locked;
      WORD_TX_MASK:      read_value[NUM_LANES-1:0] = tx_mask_active;
      WORD_RX_MASK:      read_value[NUM_LANES-1:0] = rx_mask_active;
      WORD_FAR_XON:      read_value[NUM_CHANNELS-1:0] = far_xon;
      WORD_CRC24_ERRORS: read_value = crc24_errors;
      WORD_ALIGN_SET:    read_value[NUM_LANES-1:0] = align_set;
      default: begin
        if (counter_hit) begin
          read_value = counter_value;
        end
      end
    endcase
  end

endmodule
