// -----------------------------------------------------------------------------
// crossing_tb.sv : register crossing testbench at several hclk periods
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module crossing_tb;

  import ilkn_pkg::*;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] LANE_MASK     = 12'h004;
  localparam logic [11:0] MF_LEN        = 12'h008;
  localparam logic [11:0] CAL_LEN       = 12'h00C;
  localparam logic [11:0] STATUS        = 12'h010;
  localparam logic [11:0] LANE_LOCK     = 12'h014;
  localparam logic [11:0] TX_MASK       = 12'h018;
  localparam logic [11:0] RX_MASK       = 12'h01C;
  localparam logic [11:0] FAR_XON       = 12'h020;
  localparam logic [11:0] CRC24_ERRORS  = 12'h024;
  localparam logic [11:0] COUNTER_CLEAR = 12'h028;
  localparam logic [11:0] ALIGN_SET     = 12'h02C;
  localparam logic [11:0] LANE_AHEAD    = 12'h030;
  localparam logic [11:0] LANE_COUNTER  = 12'h100;

  localparam logic [31:0] ID_VALUE      = 32'h494C_4B4E;
  localparam logic [31:0] ALL_LANES     = 32'((64'd1 << NUM_LANES) - 1);
  localparam logic [31:0] TOP_LANE      = 32'(64'd1 << (NUM_LANES - 1));
  localparam logic [31:0] MFL_RESET     = 32'(MFL_DEFAULT);
  localparam logic [31:0] CAL_LEN_RESET = 32'(CAL_LEN_DEFAULT / 16 - 1);

  // Status inputs of the register block, held at fixed patterns. Each has
  // ones and zeros among the lanes of every quad up to 20 lanes.
  localparam logic [31:0] LOCK_PATTERN   = 32'h000A_E5A3 & ALL_LANES;
  localparam logic [31:0] TX_PATTERN     = 32'h0005_4F0F & ALL_LANES;
  localparam logic [31:0] RX_PATTERN     = 32'h0009_C0FF & ALL_LANES;
  localparam logic [31:0] ALIGN_PATTERN  = 32'h0006_A3C3 & ALL_LANES;
  localparam logic [31:0] XON_PATTERN    = 32'h0000_00B7;
  localparam logic [31:0] AHEAD_PATTERN  = 32'h0003_9A5C & ALL_LANES;

  // Lane counter read in the cut trials that clear the counters
  localparam int PROBE_LANE    = NUM_LANES - 2;
  localparam int PROBE_COUNTER = 3;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam realtime CORE_PERIOD = 1.0;

  real    hclk_ns    = 4.0;
  real    hclk_start = 1.37;
  logic   core_clk   = 1'b0;
  logic   hclk       = 1'b0;
  logic   core_rst_n = 1'b1;
  logic   hresetn    = 1'b1;
  logic   power_up   = $test$plusargs("power_up");

  // With +power_up both resets fall at time 0, before any clock edge, and the
  // flops start from the simulator's random state. The fall from the declared
  // value is still an edge, which the asynchronous clears need in simulation.
  initial begin
    if (!power_up) #0.2;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
  end

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // The start offset is not a multiple of the core period, so the edges of the
  // two clocks never meet at 4 ns and drift against each other otherwise
  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("hclk_start=%f", hclk_start));
    #(hclk_start);
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Crossing under test
  // ---------------------------------------------------------------------------

  logic                       core_rst;
  logic                       hclk_rst;
  logic                       reg_req;
  logic [9:0]                 reg_addr;
  logic                       reg_write;
  logic [REG_DATA_BITS-1:0]   reg_wdata;
  logic                       reg_ack;
  logic                       reg_error;
  logic [31:0]                reg_rdata;
  logic [NUM_LANES-1:0]       cfg_mask;
  logic [13:0]                cfg_mfl;
  logic [1:0]                 cfg_cal_len;
  logic [5:0]                 tq_cnt_addr;
  logic                       tq_cnt_clear;
  logic [NUM_QUADS*32-1:0]    tq_cnt_data;
  logic [FAIL_COUNT_BITS-1:0] crc24_fail_count = '0;
  int                         clear_pulses;
  logic [NUM_LANES-1:0]       lane_ahead = AHEAD_PATTERN[NUM_LANES-1:0];
  logic [NUM_LANES-1:0]       lane_ahead_clear;

  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic        ahb_hready;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Inputs reach the slave 100 ps after the edge that launched them, as at
  // the top, so that the gated holding clock never races the bench
  localparam realtime PIN_DELAY = 0.1;

  logic        ahb_hsel_pin;
  logic        ahb_hwrite_pin;
  logic        ahb_hready_pin;
  logic [11:0] ahb_haddr_pin;
  logic [1:0]  ahb_htrans_pin;
  logic [2:0]  ahb_hsize_pin;
  logic [31:0] ahb_hwdata_pin;

  assign #PIN_DELAY ahb_hsel_pin   = ahb_hsel;
  assign #PIN_DELAY ahb_hwrite_pin = ahb_hwrite;
  assign #PIN_DELAY ahb_hready_pin = ahb_hready;
  assign #PIN_DELAY ahb_haddr_pin  = ahb_haddr;
  assign #PIN_DELAY ahb_htrans_pin = ahb_htrans;
  assign #PIN_DELAY ahb_hsize_pin  = ahb_hsize;
  assign #PIN_DELAY ahb_hwdata_pin = ahb_hwdata;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (1'b0),
    .rst_n_out (hclk_rst)
  );

  // The implicit connection takes hresetn where the slave has that port
  ahb_slave u_ahb_slave (
    .*,
    .hclk          (hclk),
    .hrst_n        (hclk_rst),
    .core_rst_n    (core_rst),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel_pin),
    .ahb_haddr     (ahb_haddr_pin),
    .ahb_htrans    (ahb_htrans_pin),
    .ahb_hwdata    (ahb_hwdata_pin),
    .ahb_hwrite    (ahb_hwrite_pin),
    .ahb_hsize     (ahb_hsize_pin),
    .ahb_hready    (ahb_hready_pin),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata)
  );

  csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .scan_en           (1'b0),
    .reg_req           (reg_req),
    .reg_addr          (reg_addr),
    .reg_write         (reg_write),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_error         (reg_error),
    .reg_rdata         (reg_rdata),
    .cfg_mask          (cfg_mask),
    .cfg_mfl           (cfg_mfl),
    .cfg_cal_len       (cfg_cal_len),
    .link_aligned      (1'b1),
    .tx_switch_pending (1'b0),
    .lane_locked       (LOCK_PATTERN[NUM_LANES-1:0]),
    .tx_mask_active    (TX_PATTERN[NUM_LANES-1:0]),
    .rx_mask_active    (RX_PATTERN[NUM_LANES-1:0]),
    .align_set         (ALIGN_PATTERN[NUM_LANES-1:0]),
    .far_xon           (XON_PATTERN[NUM_CHANNELS-1:0]),
    .crc24_fail_count  (crc24_fail_count),
    .lane_ahead        (lane_ahead),
    .lane_ahead_clear  (lane_ahead_clear),
    .tq_cnt_addr       (tq_cnt_addr),
    .tq_cnt_clear      (tq_cnt_clear),
    .tq_cnt_data       (tq_cnt_data)
  );

  quad_counters u_counters (
    .clk          (core_clk),
    .rst_n        (core_rst),
    .tq_cnt_addr  (tq_cnt_addr),
    .tq_cnt_clear (tq_cnt_clear),
    .tq_cnt_data  (tq_cnt_data),
    .clear_pulses (clear_pulses)
  );

  int ahb_errors;

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .errors    (ahb_errors)
  );

  // ---------------------------------------------------------------------------
  // Crossing rule
  // ---------------------------------------------------------------------------
  // A request is pending from the edge that toggles reg_req until reg_ack
  // equals it. The core may copy address and data at any core edge while a
  // request is pending, and the slave takes the answer at an hclk edge after
  // it. Neither side may change what the other samples in between, whatever
  // the ratio of the clocks. The one exception is the clear of reg_write
  // while the slave is in reset and sees the core in reset (ilkn Interface
  // Specification, section 4.3).

  logic                      rules_on = 1'b0;
  logic [REG_DATA_BITS+10:0] holding;
  logic                      both_resets_seen;

  assign holding          = {reg_addr, reg_write, reg_wdata};
  assign both_resets_seen = !u_ahb_slave.hrst_n && !u_ahb_slave.core_ready;

  holding_while_pending: assert property (
    @(posedge hclk) disable iff (!rules_on) (reg_req != reg_ack) |=> $stable({reg_addr, reg_wdata}))
    else $error("CROSSING holding registers changed at the hclk edge of %0.3f ns while a request was pending (hclk %0.2f ns)",
                $realtime - hclk_ns, hclk_ns);

  write_flag_while_pending: assert property (
    @(posedge hclk) disable iff (!rules_on) (reg_req != reg_ack) && !both_resets_seen |=> $stable(reg_write))
    else $error("CROSSING reg_write changed at the hclk edge of %0.3f ns while a request was pending without both resets seen (hclk %0.2f ns)",
                $realtime - hclk_ns, hclk_ns);

  holding_at_issue: assert property (
    @(posedge hclk) disable iff (!rules_on) $changed(reg_req) |-> $stable(holding))
    else $error("CROSSING holding registers changed at the hclk edge of %0.3f ns that issued a request (hclk %0.2f ns)",
                $realtime - hclk_ns, hclk_ns);

  answer_while_idle: assert property (
    @(posedge core_clk) disable iff (!rules_on) (reg_ack == reg_req) |=> $stable({reg_error, reg_rdata}))
    else $error("CROSSING reg_error or reg_rdata changed at the core_clk edge of %0.3f ns with no request pending (hclk %0.2f ns)",
                $realtime - CORE_PERIOD, hclk_ns);

  // An answer given in core reset absorbs the request and must say so. The
  // answer follows the edge that performs the access, so one given at the
  // first edge in reset may still be OKAY for an access performed before it.
  answer_in_core_reset: assert property (
    @(posedge core_clk) disable iff (!rules_on) $changed(reg_ack) && !$past(core_rst, 2) |-> reg_error)
    else $error("CROSSING request answered in core reset without reg_error at %0.3f ns", $realtime);

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int    bench_errors = 0;
  logic  verbose      = $test$plusargs("verbose");

  task automatic fail(string message);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Requests issued, and the times of the last answer and of the last
  // release of the core's synchronized reset
  int      raises       = 0;
  realtime ack_rise     = 0.0;
  realtime core_release = 0.0;

  // Edges are named, because the simulator does not update a time stamp in a
  // block that waits for any change of a signal
  always @(posedge reg_req or negedge reg_req) raises++;
  always @(posedge reg_ack or negedge reg_ack) ack_rise     = $realtime;
  always @(posedge core_rst)                   core_release = $realtime;

  // ---------------------------------------------------------------------------
  // Transfer limits
  // ---------------------------------------------------------------------------
  // A transfer takes three hclk edges to raise the request, up to three core
  // edges for the request synchronizer, six core cycles of access, then up to
  // three hclk edges for the acknowledge synchronizer and the end, and one
  // edge for ahb_hreadyout. With one core cycle of margin this is 7 hclk
  // cycles plus 10 ns, which gives the specification's 10 cycles at 4 ns. The
  // first transfer after an interrupted access may wait for a whole access
  // more, so its limit is twice that (20 cycles at 4 ns).

  int transfer_limit;
  int first_limit;

  // ---------------------------------------------------------------------------
  // Expected register contents
  // ---------------------------------------------------------------------------

  logic [31:0] lane_mask_value;
  logic [31:0] mfl_value;
  logic [31:0] cal_len_value;
  logic        mask_rejected;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16] % 32'(limit));
  endfunction

  task automatic expect_defaults();
    lane_mask_value = ALL_LANES;
    mfl_value       = MFL_RESET;
    cal_len_value   = CAL_LEN_RESET;
    mask_rejected   = 1'b0;
  endtask

  function automatic logic [11:0] counter_address(int lane, int counter);
    return LANE_COUNTER + 12'(32 * lane + 4 * counter);
  endfunction

  function automatic logic [31:0] counter_pattern(int lane, int counter);
    return u_counters.pattern(lane / LANES_PER_QUAD, lane % LANES_PER_QUAD, counter);
  endfunction

  // A value for a register that differs from the one it holds
  function automatic logic [31:0] new_value(logic [11:0] address, logic [31:0] current);
    logic [31:0] value;
    case (address)
      LANE_MASK:  do value = 32'(random_below(int'(ALL_LANES)) + 1); while (value == current);
      MF_LEN:     do value = 32'(128 + 64 * random_below(127)); while (value == current);
      CAL_LEN:    value = (current + 32'(1 + random_below(3))) % 4;
      LANE_AHEAD: do value = ahead_draw(); while (value[NUM_LANES-1:0] == '0 || value == current);
      default:    value = 32'd1;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] expected_value(logic [11:0] address);
    case (address)
      LANE_MASK: return lane_mask_value;
      MF_LEN:    return mfl_value;
      CAL_LEN:   return cal_len_value;
      STATUS:    return {29'd0, mask_rejected, 2'b01};
      default:   return 32'd0;
    endcase
  endfunction

  task automatic record_write(logic [11:0] address, logic [31:0] value);
    case (address)
      LANE_MASK: lane_mask_value = value;
      MF_LEN:    mfl_value       = value;
      CAL_LEN:   cal_len_value   = value;
      default:   ;
    endcase
  endtask

  task automatic check_config(string what);
    logic [31:0] data;
    logic [11:0] addresses [4] = '{LANE_MASK, MF_LEN, CAL_LEN, STATUS};
    foreach (addresses[i]) begin
      u_ahb.read(addresses[i], data);
      if (data != expected_value(addresses[i])) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addresses[i], data,
                       expected_value(addresses[i])));
      end
    end
    read_ahead("read", what);
    check_clears(what);
  endtask

  // ---------------------------------------------------------------------------
  // LANE_AHEAD bits and clears
  // ---------------------------------------------------------------------------

  typedef enum {AHEAD_FIXED, AHEAD_TOGGLE, AHEAD_RANDOM} ahead_mode_t;

  ahead_mode_t          ahead_mode    = AHEAD_FIXED;
  logic [NUM_LANES-1:0] ahead_base    = AHEAD_PATTERN[NUM_LANES-1:0];
  logic                 ahead_flipped = 1'b0;
  int                   ahead_hold    = 0;
  logic [63:0]          ahead_state   = 64'h9E37_79B9_7F4A_7C15;
  int                   ahead_misses [string];
  int                   ahead_reads   = 0;
  int                   ahead_moved   = 0;

  // Own generator, so that the values of the other trials stay as they were
  function automatic logic [31:0] ahead_draw();
    ahead_state ^= ahead_state << 13;
    ahead_state ^= ahead_state >> 7;
    ahead_state ^= ahead_state << 17;
    return ahead_state[47:16];
  endfunction

  function automatic logic [NUM_LANES-1:0] ahead_bits();
    logic [NUM_LANES-1:0] bits;
    logic [31:0]          draw;
    do begin
      draw = ahead_draw();
      bits = draw[NUM_LANES-1:0];
    end while (bits == '0 || bits == '1);
    return bits;
  endfunction

  task automatic miss(string check, string message);
    if (!ahead_misses.exists(check)) ahead_misses[check] = 0;
    ahead_misses[check]++;
    bench_errors++;
    if (ahead_misses[check] <= 3) $display("ERROR %0.3f ns: LANE_AHEAD %s: %s", $realtime, check, message);
  endtask

  // The bits change at the falling core_clk edge, so that the value sampled at
  // each rising edge is never in doubt. Toggled bits hold for one or two
  // cycles, which moves the sampling edge between both values at every hclk
  // period, including 4 ns where the clocks keep a fixed phase.
  always @(negedge core_clk) begin
    case (ahead_mode)
      AHEAD_FIXED: lane_ahead <= ahead_base;
      AHEAD_TOGGLE: begin
        if (ahead_hold > 0) begin
          ahead_hold--;
        end else begin
          ahead_flipped = ~ahead_flipped;
          ahead_hold    = int'(ahead_draw() % 2);
        end
        lane_ahead <= ahead_flipped ? ~ahead_base : ahead_base;
      end
      default: begin
        if (ahead_hold > 0) begin
          ahead_hold--;
        end else begin
          lane_ahead <= ahead_bits();
          ahead_hold  = int'(ahead_draw() % 8);
        end
      end
    endcase
  end

  // Values at the core edges of a read
  logic ahead_window = 1'b0;
  bit   ahead_stood [logic [NUM_LANES-1:0]];

  always @(posedge core_clk) begin
    if (ahead_window) ahead_stood[lane_ahead] = 1'b1;
  end

  task automatic open_window();
    ahead_stood.delete();
    ahead_window = 1'b1;
  endtask

  function automatic string stood_list();
    string text = "";
    foreach (ahead_stood[value]) text = {text, $sformatf(" %h", value)};
    return text;
  endfunction

  task automatic check_ahead_value(string check, logic [31:0] data, string what);
    ahead_window = 1'b0;
    ahead_reads++;
    if (ahead_stood.num() > 1) ahead_moved++;
    if (data[31:NUM_LANES] != '0 || !ahead_stood.exists(data[NUM_LANES-1:0])) begin
      miss(check, $sformatf("%s: reads %08h, none of the values that stood during the read:%s", what, data,
                            stood_list()));
    end
  endtask

  task automatic read_ahead(string check, string what);
    logic [31:0] data;
    open_window();
    u_ahb.read(LANE_AHEAD, data);
    check_ahead_value(check, data, what);
  endtask

  // Clear pulses, seen at the falling edge so that each cycle counts once
  logic [NUM_LANES-1:0] clears_seen     [$];
  logic [NUM_LANES-1:0] clears_expected [$];
  logic [NUM_LANES-1:0] clear_before = '0;
  int                   clears_total = 0;

  always @(negedge core_clk) begin
    if (lane_ahead_clear != '0) begin
      clears_seen.push_back(lane_ahead_clear);
      clears_total++;
      if (clear_before != '0) begin
        miss("clear_width", $sformatf("lane_ahead_clear %h after %h in the cycle before", lane_ahead_clear,
                                      clear_before));
      end
    end
    clear_before = lane_ahead_clear;
  end

  function automatic string clear_list(logic [NUM_LANES-1:0] clears [$]);
    string text = "";
    foreach (clears[i]) text = {text, $sformatf(" %h", clears[i])};
    return clears.size() == 0 ? " none" : text;
  endfunction

  task automatic expect_clear(logic [31:0] value);
    if (value[NUM_LANES-1:0] != '0) clears_expected.push_back(value[NUM_LANES-1:0]);
  endtask

  task automatic check_clears(string what, string check = "");
    logic same = clears_seen.size() == clears_expected.size();
    foreach (clears_seen[i]) if (same && clears_seen[i] != clears_expected[i]) same = 1'b0;
    if (!same) begin
      if (check == "") check = clears_expected.size() == 0 ? "stray_clear" : "clear";
      miss(check, $sformatf("%s: lane_ahead_clear pulses%s, expected%s", what, clear_list(clears_seen),
                            clear_list(clears_expected)));
    end
    clears_seen.delete();
    clears_expected.delete();
  endtask

  task automatic write_ahead(logic [31:0] value, string what);
    u_ahb.write(LANE_AHEAD, value);
    expect_clear(value);
    check_clears($sformatf("%s, word write of %08h", what, value));
  endtask

  // Reads of fixed, toggling and moving bits, word writes, byte and halfword
  // writes, and transfers without idle cycles
  task automatic check_lane_ahead();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic [31:0] writes [8] = '{ALL_LANES, 32'h0000_0001, TOP_LANE, 32'hFFFF_F5A5, ~ALL_LANES,
                                32'h0000_0000, 32'h8000_0A5A | TOP_LANE, ALL_LANES};
    int          sampled [2] = '{0, 0};
    logic [NUM_LANES-1:0] first;

    // Fixed bits
    read_ahead("read", "fixed bits");
    ahead_base = ~AHEAD_PATTERN[NUM_LANES-1:0];
    @(negedge core_clk);
    read_ahead("read", "second fixed bits");

    // Word writes clear exactly the written bits
    foreach (writes[i]) write_ahead(writes[i], "listed value");
    repeat (8) write_ahead(ahead_draw(), "random value");

    // Byte and halfword writes are ignored
    for (int size = 0; size < 2; size++) begin
      @(posedge hclk);
      u_ahb.access(1'b1, LANE_AHEAD, 32'hFFFF_FFFF, 3'(size), data, error, aborted);
      if (error) fail($sformatf("write of size %0d to LANE_AHEAD completed with ERROR", size));
      check_clears($sformatf("write of size %0d", size), "stray_clear");
    end

    // Bits toggling between a value and its complement, so that a read of
    // bits taken at two edges gives neither
    ahead_mode = AHEAD_TOGGLE;
    for (int i = 0; i < 32; i++) begin
      ahead_base = ahead_bits();
      @(negedge core_clk);
      open_window();
      u_ahb.read(LANE_AHEAD, data);
      check_ahead_value("read_mix", data, $sformatf("bits toggling between %h and %h", ahead_base, ~ahead_base));
      if (data[NUM_LANES-1:0] == ahead_base)  sampled[0]++;
      if (data[NUM_LANES-1:0] == ~ahead_base) sampled[1]++;
    end
    if (sampled[0] == 0 || sampled[1] == 0) begin
      miss("read_mix", $sformatf("toggled bits read %0d times as set and %0d times as complement", sampled[0],
                                 sampled[1]));
    end

    // Moving bits from here on
    ahead_mode = AHEAD_RANDOM;
    repeat (32) read_ahead("read", "moving bits");

    // Writes and reads without idle cycles
    first = ahead_bits();
    u_ahb.sequence_write[0] = 1'b1; u_ahb.sequence_address[0] = LANE_AHEAD; u_ahb.sequence_wdata[0] = 32'(first);
    u_ahb.sequence_write[1] = 1'b0; u_ahb.sequence_address[1] = LANE_AHEAD;
    u_ahb.sequence_write[2] = 1'b1; u_ahb.sequence_address[2] = LANE_AHEAD; u_ahb.sequence_wdata[2] = 32'(~first);
    u_ahb.sequence_write[3] = 1'b0; u_ahb.sequence_address[3] = CAL_LEN;
    u_ahb.sequence_write[4] = 1'b0; u_ahb.sequence_address[4] = LANE_AHEAD;
    @(posedge hclk);
    open_window();
    u_ahb.run_sequence(5, aborted);
    for (int i = 0; i < 5; i++) begin
      if (u_ahb.sequence_error[i]) fail($sformatf("transfer %0d of a LANE_AHEAD sequence completed with ERROR", i));
    end
    check_ahead_value("read", u_ahb.sequence_rdata[1], "sequence transfer 1");
    check_ahead_value("read", u_ahb.sequence_rdata[4], "sequence transfer 4");
    expect_clear(32'(first));
    expect_clear(32'(~first));
    check_clears("writes without idle cycles");
    check_config("after the LANE_AHEAD checks");
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  task automatic check_register_map();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic [11:0] unmapped [4] = '{12'h034, 12'h0FC, LANE_COUNTER + 12'(32 * NUM_LANES), 12'hFFC};
    logic [31:0] rejected [4] = '{32'd127, 32'd4000, 32'd8256, 32'd130};
    logic [31:0] accepted [3] = '{32'd4032, 32'd8192, 32'd128};
    int          pulses;

    // Reset values and read-only registers
    expect_defaults();
    u_ahb.expect_value(ID, ID_VALUE);
    check_config("reset values");
    u_ahb.expect_value(LANE_LOCK, LOCK_PATTERN);
    u_ahb.expect_value(TX_MASK, TX_PATTERN);
    u_ahb.expect_value(RX_MASK, RX_PATTERN);
    u_ahb.expect_value(FAR_XON, XON_PATTERN);
    u_ahb.expect_value(ALIGN_SET, ALIGN_PATTERN);
    u_ahb.expect_value(CRC24_ERRORS, 32'd0);
    u_ahb.expect_value(COUNTER_CLEAR, 32'd0);
    u_ahb.write(ID, 32'h1234_5678);
    u_ahb.write(LANE_LOCK, 32'd0);
    u_ahb.expect_value(ID, ID_VALUE);
    u_ahb.expect_value(LANE_LOCK, LOCK_PATTERN);

    // Read/write fields, a mask of zero and STATUS W1C
    u_ahb.write(LANE_MASK, 32'hFFFF_F00F);
    lane_mask_value = 32'h0000_F00F & ALL_LANES;
    u_ahb.write(CAL_LEN, 32'h0000_0005);
    cal_len_value = 32'd1;
    check_config("read/write fields");
    u_ahb.write(LANE_MASK, ~ALL_LANES | TOP_LANE);
    lane_mask_value = TOP_LANE;
    check_config("mask of the highest lane alone");
    u_ahb.write(LANE_MASK, ~ALL_LANES);
    mask_rejected = 1'b1;
    check_config("mask write of zero");
    u_ahb.write(STATUS, 32'h0000_0004);
    mask_rejected = 1'b0;
    check_config("STATUS bit 2 written with 1");

    // MF_LEN takes multiples of 64 from 128 to 8192 only
    foreach (rejected[i]) u_ahb.write(MF_LEN, rejected[i]);
    check_config("ignored MF_LEN writes");
    foreach (accepted[i]) begin
      u_ahb.write(MF_LEN, accepted[i]);
      mfl_value = accepted[i];
      check_config($sformatf("MF_LEN write of %0d", accepted[i]));
    end

    // Byte and halfword writes complete OKAY and change nothing
    for (int size = 0; size < 2; size++) begin
      @(posedge hclk);
      u_ahb.access(1'b1, CAL_LEN, 32'd2, 3'(size), data, error, aborted);
      if (error) fail($sformatf("write of size %0d completed with ERROR", size));
    end
    check_config("byte and halfword writes");

    // Addresses outside the map read 0 and ignore writes
    foreach (unmapped[i]) begin
      u_ahb.write(unmapped[i], 32'hFFFF_FFFF);
      u_ahb.expect_value(unmapped[i], 32'd0);
    end
    check_config("unmapped writes");

    // Lane counters of every lane through the quads' read port, and one clear
    // pulse per write
    u_counters.fill();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int counter = 0; counter < 8; counter++) begin
        u_ahb.expect_value(counter_address(lane, counter), counter < 5 ? counter_pattern(lane, counter) : 32'd0);
      end
    end
    pulses = clear_pulses;
    u_ahb.write(COUNTER_CLEAR, 32'd0);
    u_ahb.expect_value(counter_address(PROBE_LANE, PROBE_COUNTER), 32'd0);
    if (clear_pulses != pulses + 1) fail($sformatf("COUNTER_CLEAR gave %0d clear pulses", clear_pulses - pulses));
    u_counters.fill();

    // CRC24 failures counted per core cycle
    @(posedge core_clk);
    crc24_fail_count <= FAIL_COUNT_BITS'(2);
    repeat (3) @(posedge core_clk);
    crc24_fail_count <= '0;
    u_ahb.expect_value(CRC24_ERRORS, 32'd6);
    u_ahb.write(COUNTER_CLEAR, 32'd1);
    u_ahb.expect_value(CRC24_ERRORS, 32'd0);
    u_counters.fill();

    // Transfers without idle cycles: each start meets the acknowledge of the
    // transfer before it
    u_ahb.sequence_write[0] = 1'b1; u_ahb.sequence_address[0] = CAL_LEN;   u_ahb.sequence_wdata[0] = 32'd2;
    u_ahb.sequence_write[1] = 1'b0; u_ahb.sequence_address[1] = CAL_LEN;
    u_ahb.sequence_write[2] = 1'b1; u_ahb.sequence_address[2] = LANE_MASK; u_ahb.sequence_wdata[2] = 32'h5;
    u_ahb.sequence_write[3] = 1'b0; u_ahb.sequence_address[3] = LANE_MASK;
    u_ahb.sequence_write[4] = 1'b1; u_ahb.sequence_address[4] = MF_LEN;    u_ahb.sequence_wdata[4] = 32'd256;
    u_ahb.sequence_write[5] = 1'b0; u_ahb.sequence_address[5] = ID;
    u_ahb.sequence_write[6] = 1'b0; u_ahb.sequence_address[6] = MF_LEN;
    @(posedge hclk);
    u_ahb.run_sequence(7, aborted);
    for (int i = 0; i < 7; i++) begin
      if (u_ahb.sequence_error[i]) fail($sformatf("transfer %0d of a sequence completed with ERROR", i));
    end
    if (u_ahb.sequence_rdata[1] != 32'd2 || u_ahb.sequence_rdata[3] != 32'h5 ||
        u_ahb.sequence_rdata[5] != ID_VALUE || u_ahb.sequence_rdata[6] != 32'd256) begin
      fail($sformatf("sequence reads %08h %08h %08h %08h, expected 2, 5, the ID and 256",
                     u_ahb.sequence_rdata[1], u_ahb.sequence_rdata[3], u_ahb.sequence_rdata[5],
                     u_ahb.sequence_rdata[6]));
    end
    cal_len_value   = 32'd2;
    lane_mask_value = 32'h5;
    mfl_value       = 32'd256;
    check_config("after a sequence");
  endtask

  // ---------------------------------------------------------------------------
  // hresetn across a write and its completion
  // ---------------------------------------------------------------------------
  // A write is performed exactly when its request was raised before hresetn
  // fell. Nothing else may change.

  int cuts      = 0;
  int cuts_kept = 0;

  // Access at the next hclk edge, which the slave must take up even while its
  // reset synchronizer still holds it
  task automatic first_access(logic write, logic [11:0] address, logic [31:0] value,
                              output logic [31:0] data, input string what);
    logic error;
    logic aborted;
    u_ahb.access(write, address, value, 3'd2, data, error, aborted);
    if (error)                      fail($sformatf("%s: ERROR", what));
    else if (aborted)               fail($sformatf("%s: aborted", what));
    else if (u_ahb.last_cycles < 2) fail($sformatf("%s: OKAY without a wait state", what));
  endtask

  task automatic cut_trial(int trial, realtime offset, logic [11:0] target);
    logic        first_read  = (trial / 4) % 2 == 0;
    int          edges_low   = 1 + trial % 3;
    logic        to_clear    = target == COUNTER_CLEAR;
    logic [31:0] value       = new_value(target, expected_value(target));
    int          pulses      = clear_pulses;
    int          pulses_expected;
    int          raised_from = raises;
    logic        raised      = 1'b0;
    string       request;
    logic [31:0] data;
    logic        error;
    logic        aborted;
    string       what;

    what = $sformatf("hresetn %0.2f ns into a write of %0h to %03h for %0d edges", offset, value, target, edges_low);
    fork
      begin
        @(posedge hclk);
        u_ahb.access(1'b1, target, value, 3'd2, data, error, aborted);
      end
      begin
        @(posedge hclk);
        #(offset);
        raised  = raises > raised_from;
        hresetn = 1'b0;
        repeat (edges_low) @(posedge hclk);
        #(hclk_ns / 8.0);
        hresetn = 1'b1;
      end
    join

    cuts++;
    if (raised) begin
      cuts_kept++;
      record_write(target, value);
      if (target == LANE_AHEAD) expect_clear(value);
      request = "request raised";
    end else begin
      request = "request not raised";
    end
    pulses_expected = pulses + int'(to_clear && raised);

    // The first access reads the register, or writes a third value
    u_ahb.completion_limit = first_limit;
    if (first_read && target == LANE_AHEAD) begin
      open_window();
      first_access(1'b0, target, 32'd0, data, {what, ", first read after it"});
      check_ahead_value("after_hresetn", data, {what, ", first read after it"});
    end else if (first_read) begin
      logic [11:0] probe    = to_clear ? counter_address(PROBE_LANE, PROBE_COUNTER) : target;
      logic [31:0] expected = to_clear ? (raised ? 32'd0 : counter_pattern(PROBE_LANE, PROBE_COUNTER))
                                       : expected_value(target);
      first_access(1'b0, probe, 32'd0, data, {what, ", first read after it"});
      if (data != expected) begin
        fail($sformatf("%s (%s): %03h reads %08h, expected %08h", what, request, probe, data, expected));
      end
    end else begin
      logic [31:0] fresh = new_value(target, value);
      first_access(1'b1, target, fresh, data, {what, ", first write after it"});
      record_write(target, fresh);
      if (target == LANE_AHEAD) expect_clear(fresh);
      pulses_expected += int'(to_clear);
    end
    u_ahb.completion_limit = transfer_limit;

    if (verbose) $display("NOTE %s: %s", what, request);
    if (target == LANE_AHEAD) check_clears($sformatf("%s (%s)", what, request), "after_hresetn");
    check_config(what);
    if (clear_pulses != pulses_expected) begin
      fail($sformatf("%s (%s): %0d counter clear pulses, expected %0d", what, request, clear_pulses - pulses,
                     pulses_expected - pulses));
    end
  endtask

  task automatic cut_sweep();
    logic        aborted;
    logic [31:0] data;
    logic        error;
    int          span;
    int          trials;
    logic [11:0] targets [4] = '{CAL_LEN, LANE_MASK, MF_LEN, COUNTER_CLEAR};

    // Length of an undisturbed write, which the cuts cover with three edges more
    @(posedge hclk);
    u_ahb.access(1'b1, CAL_LEN, 32'd3, 3'd2, data, error, aborted);
    cal_len_value = 32'd3;
    span   = u_ahb.last_cycles + 3;
    trials = int'($ceil(span / 0.1025));

    // Steps of 0.1025 hclk periods (0.41 ns at 4 ns), started off the edge,
    // never land on an edge within 195 steps
    u_ahb.shared_bus = 1'b1;
    for (int trial = 0; trial < trials; trial++) begin
      cut_trial(trial, hclk_ns * (0.0125 + 0.1025 * trial), targets[trial % 4]);
      u_counters.fill();
    end

    // The same cuts across LANE_AHEAD writes
    for (int trial = 0; trial < trials; trial++) begin
      cut_trial(trial, hclk_ns * (0.0125 + 0.1025 * trial), LANE_AHEAD);
    end
    u_ahb.shared_bus = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Core reset across a write
  // ---------------------------------------------------------------------------
  // Every register returns to its reset value. The written register may hold
  // the written value instead, and must hold it when the transfer ends OKAY on
  // an acknowledge raised after the core left reset. The transfer ends with
  // ERROR exactly when the hclk side sees the core reset before it sees the
  // acknowledge of its own request.

  int pulses_run   = 0;
  int pulses_okay  = 0;
  int pulses_after = 0;

  task automatic pulse_trial(int trial, realtime offset, realtime width);
    logic [11:0] targets [3] = '{MF_LEN, CAL_LEN, LANE_MASK};
    logic [11:0] target      = targets[trial % 3];
    logic [31:0] value;
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic        write_error;
    logic        hung;
    realtime     address_edge;
    realtime     asserted;
    int          performed = 0;
    int          late      = 0;
    string       what;

    expect_defaults();
    value = new_value(target, expected_value(target));
    what  = $sformatf("core reset of %0.2f ns at %0.2f ns after the address phase of a write of %0h to %03h",
                      width, offset, value, target);
    effect_time.delete();
    effect_address.delete();
    effect_value.delete();
    effects_on = 1'b1;
    u_ahb.completion_limit = first_limit;
    fork
      begin
        @(posedge hclk);
        #(hclk_ns / 8.0);
        guarded_access(1'b1, target, value, what, data, error, aborted, hung, address_edge);
      end
      begin
        @(posedge hclk);
        #(hclk_ns + offset);
        asserted   = $realtime;
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
      end
    join
    if (hung) begin
      effects_on = 1'b0;
      recover();
      u_ahb.completion_limit = transfer_limit;
      return;
    end
    write_error = error;

    // Wait until the hclk side sees the core out of reset. The first access
    // after a core reset may wait for the core to settle.
    wait (core_rst === 1'b1);
    repeat (4) @(posedge hclk);
    pulses_run++;
    if (!error) pulses_okay++;
    if (!error && ack_rise > core_release) pulses_after++;

    u_ahb.completion_limit = first_limit;
    @(posedge hclk);
    guarded_access(1'b0, target, 32'd0, {what, ", read back"}, data, error, aborted, hung, address_edge);
    u_ahb.completion_limit = transfer_limit;
    effects_on = 1'b0;
    if (hung) begin
      recover();
      return;
    end
    if (error) fail($sformatf("%s: read back of %03h completed with ERROR", what, target));

    // The write takes effect once: before the reset, which clears it, or after
    // it, and never after an ERROR. An OKAY may acknowledge again a write
    // performed before the reset.
    foreach (effect_time[i]) begin
      if (effect_address[i] != target || effect_value[i] != effect_of(target, value)) begin
        reset_miss("foreign_value", $sformatf("%s: %03h took %08h at %0.3f ns", what, effect_address[i],
                                              effect_value[i], effect_time[i]));
      end else begin
        performed++;
        if (effect_time[i] > asserted) late++;
      end
    end
    if (performed > 1) reset_miss("twice", $sformatf("%s: the write took effect %0d times", what, performed));
    if (write_error && late > 0) begin
      reset_miss("late_write", $sformatf("%s: the write took effect after the reset and ended with ERROR", what));
    end
    if (!write_error && performed == 0) begin
      reset_miss("lost_write", $sformatf("%s: ended OKAY, but the write never took effect", what));
    end
    if (write_error && performed > 0) begin
      reset_miss("outcome", $sformatf("%s: ended with ERROR, but the write took effect %0d times", what, performed));
    end
    if (data != (late > 0 ? effect_of(target, value) : expected_value(target))) begin
      fail($sformatf("%s: %03h reads %08h, but the write took effect %0d times, %0d after the reset", what, target,
                     data, performed, late));
    end
    if (late > 0) record_write(target, value);
    if (verbose) $display("NOTE %s: response %0d, %03h reads %08h, %0d effects", what, write_error, target, data,
                          performed);
    check_config(what);
  endtask

  task automatic pulse_sweep();
    realtime step = 0.29;
    realtime span = hclk_ns * transfer_limit;
    int      trials = int'($ceil(span / step));

    for (int trial = 0; trial < trials; trial++) begin
      pulse_trial(trial, step * trial, trial % 2 == 0 ? 0.6 : 0.6 + 2.0 * hclk_ns);
    end
  endtask

  // Accesses during a long core reset, in the first hclk cycle after its
  // release, and once the hclk side has seen the release
  task automatic core_reset_accesses();
    logic [31:0] data;
    logic        error;
    logic        aborted;

    @(posedge hclk);
    #(hclk_ns / 8.0);
    core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    u_ahb.access(1'b0, ID, 32'd0, 3'd2, data, error, aborted);
    if (!error) fail("read during core reset completed with OKAY");
    @(posedge hclk);
    u_ahb.access(1'b1, CAL_LEN, 32'd1, 3'd2, data, error, aborted);
    if (!error) fail("write during core reset completed with OKAY");
    expect_defaults();

    @(posedge hclk);
    #(hclk_ns / 8.0);
    core_rst_n = 1'b1;
    u_ahb.access(1'b0, ID, 32'd0, 3'd2, data, error, aborted);
    if (!error) fail("read in the first hclk cycle after core reset completed with OKAY");

    // Later than 2 core edges and 3 hclk edges after the release
    core_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #(hclk_ns / 8.0);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    repeat (3) @(posedge hclk);
    u_ahb.access(1'b0, ID, 32'd0, 3'd2, data, error, aborted);
    if (error) fail("read after the hclk side saw the core leave reset completed with ERROR");
    else if (data != ID_VALUE) fail($sformatf("ID reads %08h after core reset", data));
    check_config("after accesses during core reset");
    u_counters.fill();

    // LANE_AHEAD during a core reset
    @(posedge hclk);
    #(hclk_ns / 8.0);
    core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    u_ahb.access(1'b0, LANE_AHEAD, 32'd0, 3'd2, data, error, aborted);
    if (!error) miss("reset_error", "read during core reset completed with OKAY");
    @(posedge hclk);
    u_ahb.access(1'b1, LANE_AHEAD, ALL_LANES, 3'd2, data, error, aborted);
    if (!error) miss("reset_error", "write during core reset completed with OKAY");
    check_clears("write during core reset", "reset_error");

    // First access in the first hclk cycle after the release
    @(posedge hclk);
    #(hclk_ns / 8.0);
    core_rst_n = 1'b1;
    u_ahb.access(1'b0, LANE_AHEAD, 32'd0, 3'd2, data, error, aborted);
    if (!error) miss("after_core_reset", "read in the first hclk cycle after core reset completed with OKAY");

    // First read, then first write, once the hclk side has seen the release
    for (int write = 0; write < 2; write++) begin
      string       what  = write != 0 ? "first write after core reset" : "first read after core reset";
      logic [31:0] value;
      value      = new_value(LANE_AHEAD, 32'd0);
      core_rst_n = 1'b0;
      repeat (3) @(posedge hclk);
      #(hclk_ns / 8.0);
      core_rst_n = 1'b1;
      repeat (2) @(posedge core_clk);
      repeat (3) @(posedge hclk);
      open_window();
      u_ahb.access(1'(write), LANE_AHEAD, value, 3'd2, data, error, aborted);
      ahead_window = 1'b0;
      if (error) begin
        miss("after_core_reset", {what, " completed with ERROR"});
      end else if (write != 0) begin
        expect_clear(value);
      end else begin
        check_ahead_value("after_core_reset", data, what);
      end
      check_clears(what, "after_core_reset");
    end
    expect_defaults();
    check_config("after LANE_AHEAD accesses around core reset");
    u_counters.fill();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in each phase of a write
  // ---------------------------------------------------------------------------
  // One reset pulse is placed in a phase of a write, found from the changes of
  // the crossing's request and answer, and the next transfer follows at once.
  // Writes are seen where they take effect, at the register block's outputs,
  // so that a write performed late, twice or with another value shows
  // whatever the handshake does.

  typedef enum {BEFORE_ISSUE, CROSSING, ACCESS, ANSWER_BACK, ENDED} phase_t;

  localparam int PLACES = 4;

  function automatic string phase_name(phase_t phase);
    case (phase)
      BEFORE_ISSUE: return "before the request is issued";
      CROSSING:     return "while the request crosses";
      ACCESS:       return "while the core performs the access";
      ANSWER_BACK:  return "while the answer crosses back";
      default:      return "after the transfer ends";
    endcase
  endfunction

  // Crossing events
  realtime request_edge = 0.0;
  realtime ready_edge   = 0.0;
  realtime hclk_edge    = 0.0;

  always @(posedge reg_req or negedge reg_req) request_edge = $realtime;
  always @(posedge ahb_hreadyout)              ready_edge   = $realtime;
  always @(posedge hclk)                       hclk_edge    = $realtime;

  // k-th edge strictly after time t
  function automatic realtime core_edge_after(realtime t, int k);
    int n = int'($floor((t - CORE_PERIOD / 2.0) / CORE_PERIOD + 1.0e-6)) + k;
    return CORE_PERIOD / 2.0 + n * CORE_PERIOD;
  endfunction

  function automatic logic same_time(realtime a, realtime b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  function automatic realtime hclk_edge_after(realtime t, int k);
    realtime first = hclk_start + hclk_ns / 2.0;
    int      n     = int'($floor((t - first) / hclk_ns + 1.0e-6)) + k;
    return first + n * hclk_ns;
  endfunction

  // Writes that took effect, out of core reset, with the core_clk edge at
  // which each did
  logic                 effects_on  = 1'b0;
  realtime              effect_edge = 0.0;
  realtime              effect_time    [$];
  logic [11:0]          effect_address [$];
  logic [31:0]          effect_value   [$];
  logic [NUM_LANES-1:0] mask_before;
  logic [13:0]          mfl_before;
  logic [1:0]           cal_len_before;

  task automatic note_effect(logic [11:0] address, logic [31:0] value);
    effect_time.push_back(effect_edge);
    effect_address.push_back(address);
    effect_value.push_back(value);
  endtask

  // An edge at which the core was out of reset takes the LANE_AHEAD clear, and
  // a register or a counter clear pulse that it set was written. The clear
  // is sampled before the edge, and the rest after the edge that set them,
  // so that a reset asserted just after that edge cannot hide an effect. A
  // counter clear pulse lost to such a reset still counts, because the reset
  // clears the counters too.
  logic edge_out_of_reset = 1'b0;
  logic pulse_before      = 1'b0;

  always @(posedge core_clk) begin
    edge_out_of_reset = core_rst === 1'b1;
    effect_edge       = $realtime;
    if (effects_on && edge_out_of_reset && lane_ahead_clear != '0) note_effect(LANE_AHEAD, 32'(lane_ahead_clear));
  end

  always @(negedge core_clk) begin
    if (effects_on && edge_out_of_reset) begin
      if (cfg_mask != mask_before)       note_effect(LANE_MASK, 32'(cfg_mask));
      if (cfg_mfl != mfl_before)         note_effect(MF_LEN, 32'(cfg_mfl));
      if (cfg_cal_len != cal_len_before) note_effect(CAL_LEN, 32'(cfg_cal_len));
      if (tq_cnt_clear && !pulse_before) note_effect(COUNTER_CLEAR, 32'd0);
    end
    pulse_before   = tq_cnt_clear === 1'b1;
    mask_before    = cfg_mask;
    mfl_before     = cfg_mfl;
    cal_len_before = cfg_cal_len;
  end

  function automatic logic [31:0] effect_of(logic [11:0] address, logic [31:0] value);
    case (address)
      LANE_MASK:     return value & ALL_LANES;
      MF_LEN:        return value & 32'h3FFF;
      CAL_LEN:       return value & 32'h3;
      LANE_AHEAD:    return value & ALL_LANES;
      default:       return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      LANE_MASK: return ALL_LANES;
      MF_LEN:    return MFL_RESET;
      CAL_LEN:   return CAL_LEN_RESET;
      default:   return 32'd0;
    endcase
  endfunction

  function automatic logic config_register(logic [11:0] address);
    return address == LANE_MASK || address == MF_LEN || address == CAL_LEN;
  endfunction

  // Word for a message, as a string so that it is not padded
  function automatic string choose(logic condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  // Misses of these trials, counted by check
  int reset_misses [string];

  task automatic reset_miss(string check, string message);
    if (!reset_misses.exists(check)) reset_misses[check] = 0;
    reset_misses[check]++;
    bench_errors++;
    if (reset_misses[check] <= 4) $display("ERROR %0.3f ns: E8 %s: %s", $realtime, check, message);
  endtask

  // Back to power-up, after a transfer that hung
  task automatic recover();
    hresetn    = 1'b0;
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    repeat (6) @(posedge hclk);
    #(hclk_ns / 8.0);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    repeat (4) @(posedge hclk);
    expect_defaults();
    clears_seen.delete();
    clears_expected.delete();
    u_counters.fill();
  endtask

  // A transfer that has not completed 2 x first_limit hclk cycles after its
  // address phase is ended by hresetn, the only way a master can take the bus
  // back, and the caller then resets both domains
  logic    guard_done = 1'b0;
  int      hangs      = 0;

  task automatic guarded_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                                input string what, output logic [31:0] data, output logic error,
                                output logic aborted, output logic hung, output realtime address_edge);
    int limit = 2 * first_limit;
    int edges = 0;
    hung       = 1'b0;
    guard_done = 1'b0;
    fork
      begin
        u_ahb.access(write, address, value, 3'd2, data, error, aborted);
        guard_done = 1'b1;
      end
      begin
        @(posedge hclk);
        address_edge = $realtime;
        while (!guard_done && edges < limit) begin
          @(posedge hclk or posedge guard_done);
          if (!guard_done) edges++;
        end
        if (!guard_done) begin
          hung = 1'b1;
          hangs++;
          reset_miss("hang", $sformatf("%s: %s of %03h not completed %0d hclk cycles after its address phase at %0.3f ns (reg_req %b, reg_ack %b, ahb_hreadyout %b)",
                                       what, choose(write, "write", "read"), address, limit, address_edge, reg_req, reg_ack,
                                       ahb_hreadyout));
          hresetn = 1'b0;
          wait (guard_done);
        end
      end
    join
  endtask

  // Idle means no request pending and the bus ready for four edges in a row
  task automatic wait_idle();
    int edges = 0;
    int quiet = 0;
    while (quiet < 4 && edges < 4 * first_limit) begin
      @(posedge hclk);
      edges++;
      quiet = reg_req === reg_ack && ahb_hreadyout === 1'b1 ? quiet + 1 : 0;
    end
    if (quiet < 4) begin
      reset_miss("idle", $sformatf("crossing not idle %0d hclk cycles after a trial (reg_req %b, reg_ack %b)", edges,
                                   reg_req, reg_ack));
      recover();
    end
  endtask

  // Core edges from the raise of a request to its acknowledge and to the
  // edge that performs the write, measured on an undisturbed write. The
  // places of the access phase stay below the write edge.
  int ack_edges   = 9;
  int write_edges = 9;

  function automatic int access_edge(int place);
    int last = write_edges - 1 > 3 ? write_edges - 1 : 3;
    return 3 + place * (last - 3) / (PLACES - 1);
  endfunction

  function automatic string placement(phase_t phase, int place);
    case (phase)
      BEFORE_ISSUE: return $sformatf("%0.2f hclk periods after the address phase", 0.15 + 0.45 * place);
      CROSSING:     return $sformatf("%0.2f ns after core_clk edge %0d of the request", place % 2 != 0 ? 0.55 : 0.05,
                                     1 + place / 2);
      ACCESS:       return $sformatf("0.05 ns after core_clk edge %0d of the request", access_edge(place));
      ANSWER_BACK:  return $sformatf("%0.2f hclk periods and 0.05 ns after reg_ack changed", 0.45 * place);
      default:      return $sformatf("%0.2f ns after the edge that ended it", 0.05 + 0.5 * place);
    endcase
  endfunction

  // Asserts the reset of the trial in its phase. Starts just after the edge
  // before the address phase.
  task automatic place_reset(logic fabric, phase_t phase, int place, logic long_reset, string what,
                             output realtime asserted, output realtime released, output logic issued);
    realtime address_edge;
    realtime deadline;
    realtime at     = 0.0;
    realtime anchor = -1.0;
    logic    holds;

    @(posedge hclk);
    address_edge = $realtime;
    deadline     = address_edge + first_limit * hclk_ns;
    case (phase)
      BEFORE_ISSUE: begin
        anchor = address_edge;
        at     = address_edge + hclk_ns * (0.15 + 0.45 * place);
      end
      CROSSING, ACCESS: begin
        while (request_edge <= address_edge && $realtime < deadline) #0.05;
        if (request_edge > address_edge) begin
          anchor = request_edge;
          at     = phase == CROSSING ? core_edge_after(anchor, 1 + place / 2) + (place % 2 != 0 ? 0.55 : 0.05)
                                     : core_edge_after(anchor, access_edge(place)) + 0.05;
        end
      end
      ANSWER_BACK: begin
        while (ack_rise <= address_edge && $realtime < deadline) #0.05;
        if (ack_rise > address_edge) begin
          anchor = ack_rise;
          at     = anchor + 0.05 + 0.45 * place * hclk_ns;
        end
      end
      default: begin
        while (ready_edge <= address_edge && $realtime < deadline) #0.05;
        if (ready_edge > address_edge) begin
          anchor = ready_edge;
          at     = anchor + 0.05 + 0.5 * place * CORE_PERIOD;
        end
      end
    endcase

    asserted = -1.0;
    released = -1.0;
    issued   = 1'b0;
    if (anchor < 0.0) begin
      reset_miss("phase", $sformatf("%s: the crossing never reached the anchor of the phase", what));
      return;
    end
    if (at > $realtime) #(at - $realtime);

    // The crossing must still be in the phase
    case (phase)
      BEFORE_ISSUE:     holds = request_edge <= address_edge;
      CROSSING, ACCESS: holds = request_edge > address_edge && ack_rise <= request_edge;
      ANSWER_BACK:      holds = ack_rise > request_edge && request_edge > address_edge && ahb_hreadyout === 1'b0;
      default:          holds = ready_edge > address_edge && ahb_hreadyout === 1'b1;
    endcase
    if (!holds) begin
      reset_miss("phase", $sformatf("%s: reg_req %b, reg_ack %b and ahb_hreadyout %b at the reset", what, reg_req,
                                    reg_ack, ahb_hreadyout));
    end

    asserted = $realtime;
    issued   = request_edge > address_edge;
    if (fabric) begin
      hresetn = 1'b0;
      repeat (1 + place % 3) @(posedge hclk);
      #(hclk_ns / 8.0);
      hresetn = 1'b1;
    end else if (long_reset) begin
      core_rst_n = 1'b0;
      #(0.6 + 6.0 * hclk_ns);
      @(posedge hclk);
      #(hclk_ns / 8.0);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      #0.6;
      core_rst_n = 1'b1;
    end
    released = $realtime;
  endtask

  int reset_trials   = 0;
  bit tenths_run [10];

  // Tenth of the core period in which time t falls after a core_clk edge
  function automatic int core_tenth(realtime t);
    realtime phase = (t - CORE_PERIOD / 2.0) / CORE_PERIOD;
    return int'($floor(10.0 * (phase - $floor(phase)) + 1.0e-6)) % 10;
  endfunction

  int reset_errors   = 0;
  int reset_aborted  = 0;
  int reset_followed = 0;

  // One write cut by one reset, the transfer after it and the outcome
  task automatic reset_trial(logic fabric, phase_t phase, int place, logic long_reset, logic [11:0] target,
                             int gap = 0, int tenth = -1);
    logic [31:0] held   = expected_value(target);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] probe;
    logic        error;
    logic        aborted;
    logic        hung;
    logic        raised;
    logic        write_error;
    logic        settled;
    realtime     address_edge;
    realtime     next_edge;
    realtime     asserted;
    realtime     released;
    realtime     ready_bound;
    realtime     late_at  = 0.0;
    int          performed = 0;
    int          late      = 0;
    string       reset;
    string       what;
    string       response;

    wait_idle();

    // Address phase at an hclk edge in the given tenth of the core period
    if (tenth >= 0) begin
      int edges = 0;
      while (core_tenth(hclk_edge_after($realtime, 1)) != tenth && edges < 20) begin
        @(posedge hclk);
        edges++;
      end
      if (core_tenth(hclk_edge_after($realtime, 1)) != tenth) return;
      tenths_run[tenth] = 1'b1;
    end
    do value = new_value(target, held);
    while (!fabric && config_register(target) && value == reset_value(target));
    reset = fabric ? $sformatf("hresetn for %0d edges", 1 + place % 3)
                   : long_reset ? "core_rst_n of 0.6 ns and 6 hclk periods" : "core_rst_n of 0.6 ns";
    what  = $sformatf("%s %s (%s) in a write of %0h to %03h at hclk %0.2f ns", reset, phase_name(phase),
                      placement(phase, place), value, target, hclk_ns);
    if (gap > 0) what = $sformatf("%s, next transfer %0d hclk cycles later", what, gap);
    if (tenth >= 0) what = $sformatf("%s, address phase %0.1f ns after a core_clk edge", what, 0.1 * tenth);
    reset_trials++;

    // Write and reset
    effect_time.delete();
    effect_address.delete();
    effect_value.delete();
    effects_on = 1'b1;
    u_ahb.completion_limit = first_limit;
    if (tenth < 0) @(posedge hclk);
    fork
      guarded_access(1'b1, target, value, what, data, error, aborted, hung, address_edge);
      place_reset(fabric, phase, place, long_reset, what, asserted, released, raised);
    join
    if (hung || asserted < 0.0) begin
      effects_on = 1'b0;
      recover();
      u_ahb.completion_limit = transfer_limit;
      return;
    end
    write_error = error && !aborted;
    response    = aborted ? "aborted by hresetn" : error ? "ERROR" : "OKAY";
    if (error) reset_errors++;
    if (aborted) reset_aborted++;

    // Next transfer, just after an edge and at the first edge after the
    // release when that comes last
    if ($realtime - hclk_edge > hclk_ns / 4.0) @(posedge hclk);
    repeat (gap) @(posedge hclk);
    if (fabric) begin
      probe    = target == COUNTER_CLEAR ? counter_address(PROBE_LANE, PROBE_COUNTER) : target;
      expected = target == COUNTER_CLEAR ? (raised ? 32'd0 : counter_pattern(PROBE_LANE, PROBE_COUNTER))
                                         : (raised ? effect_of(target, value) : held);
      if (target == LANE_AHEAD) open_window();
      guarded_access(1'b0, probe, 32'd0, {what, ", next read"}, data, error, aborted, hung, next_edge);
      if (hung) begin
        effects_on = 1'b0;
        recover();
        u_ahb.completion_limit = transfer_limit;
        return;
      end
      if (!same_time(next_edge, hclk_edge_after(released, 1))) begin
        reset_miss("phase", $sformatf("%s: next address phase at %0.3f ns, not at the first edge after the release",
                                      what, next_edge));
      end
      if (error || aborted) begin
        reset_miss("next_transfer", $sformatf("%s (%s): next read of %03h %s", what, response, probe,
                                              choose(error, "ended with ERROR", "aborted")));
      end else if (u_ahb.last_cycles < 2) begin
        reset_miss("next_transfer", $sformatf("%s (%s): next read of %03h OKAY without a wait state", what,
                                              response, probe));
      end else if (target == LANE_AHEAD) begin
        check_ahead_value("after_hresetn", data, {what, ", next read"});
      end else if (data != expected) begin
        reset_miss("next_transfer", $sformatf("%s (%s, request %sraised): next read of %03h gives %08h, expected %08h",
                                              what, response, choose(raised, "", "not "), probe, data, expected));
      end
      ahead_window = 1'b0;
    end else begin
      ready_bound = hclk_edge_after(core_edge_after(released, 2), 3);
      settled     = 1'b0;
      for (int attempt = 0; attempt < 8 && !settled; attempt++) begin
        guarded_access(1'b0, ID, 32'd0, $sformatf("%s, read %0d after it", what, attempt), data, error, aborted, hung,
                       next_edge);
        if (hung) begin
          effects_on = 1'b0;
          recover();
          u_ahb.completion_limit = transfer_limit;
          return;
        end
        if (long_reset && attempt == 0 && same_time(next_edge, hclk_edge_after(released, 1)) && !error) begin
          reset_miss("first_cycle", $sformatf("%s: read in the first hclk cycle after the release ended OKAY", what));
        end
        settled = aborted || !error || next_edge > ready_bound;
        if (aborted) begin
          reset_miss("next_transfer", $sformatf("%s (%s): read %0d after it aborted", what, response, attempt));
        end else if (error && next_edge > ready_bound) begin
          reset_miss("next_transfer", $sformatf("%s (%s): read %0d after it ended with ERROR, its address phase at %0.3f ns later than %0.3f ns",
                                                what, response, attempt, next_edge, ready_bound));
        end else if (!error && data != ID_VALUE) begin
          reset_miss("next_transfer", $sformatf("%s (%s): read %0d after it gives %08h, not the ID", what, response,
                                                attempt, data));
        end
      end
      if (!settled) reset_miss("next_transfer", $sformatf("%s (%s): eight reads after it ended with ERROR", what, response));
    end
    reset_followed++;

    // Effects, once every acknowledge has come back
    repeat (first_limit) @(posedge hclk);
    effects_on = 1'b0;
    foreach (effect_time[i]) begin
      if (effect_address[i] != target) begin
        reset_miss("foreign_write", $sformatf("%s: %03h took %08h at %0.3f ns, which no transfer wrote", what,
                                              effect_address[i], effect_value[i], effect_time[i]));
      end else if (effect_value[i] != effect_of(target, value)) begin
        reset_miss("foreign_value", $sformatf("%s: %03h took %08h at %0.3f ns, the master sent %08h", what, target,
                                              effect_value[i], effect_time[i], value));
      end else begin
        performed++;
        if (effect_time[i] > asserted) begin
          late++;
          late_at = effect_time[i];
        end
      end
    end
    if (fabric) begin
      if (performed != int'(raised)) begin
        reset_miss(performed > 1 ? "twice" : raised ? "lost_write" : "extra_write",
                   $sformatf("%s: the write took effect %0d times, its request %s before hresetn", what, performed,
                             choose(raised, "rose", "did not rise")));
      end
    end else begin
      if (performed > 1) begin
        reset_miss("twice", $sformatf("%s (%s): the write took effect %0d times, the last at %0.3f ns", what,
                                      response, performed, late_at));
      end
      if (write_error && late > 0) begin
        reset_miss("late_write", $sformatf("%s: the write took effect at %0.3f ns, after the reset at %0.3f ns, and ended with ERROR",
                                           what, late_at, asserted));
      end
      if (!write_error && performed == 0) begin
        reset_miss("lost_write", $sformatf("%s: ended OKAY, but the write never took effect", what));
      end
    end

    // Outcome that the phase gives
    if (!fabric) begin
      logic  kept;
      string rule;
      case (phase)
        ACCESS: begin
          kept = write_error && performed == 0;
          rule = "ERROR, not performed";
        end
        ANSWER_BACK, ENDED: begin
          kept = !write_error && performed == 1 && late == 0;
          rule = "OKAY, performed once before the reset";
        end
        default: begin
          kept = write_error ? performed == 0 : performed == 1 && late == 1;
          rule = "ERROR and not performed, or OKAY and performed once after the reset";
        end
      endcase
      if (!kept) begin
        reset_miss("outcome", $sformatf("%s: %s, %0d effects, %0d after the reset, where the phase gives %s", what,
                                        response, performed, late, rule));
      end
    end

    // Register read back after the reset
    if (!fabric && config_register(target)) begin
      expected = write_error || late == 0 ? reset_value(target) : effect_of(target, value);
      guarded_access(1'b0, target, 32'd0, {what, ", read back"}, data, error, aborted, hung, next_edge);
      if (hung) begin
        recover();
        u_ahb.completion_limit = transfer_limit;
        return;
      end
      if (error || aborted) begin
        reset_miss("read_back", $sformatf("%s (%s): read back of %03h %s", what, response, target,
                                          choose(error, "ended with ERROR", "aborted")));
      end else if (data != expected) begin
        reset_miss("read_back", $sformatf("%s (%s): %03h reads %08h after the reset, expected %08h", what, response,
                                          target, data, expected));
      end
    end
    u_ahb.completion_limit = transfer_limit;

    // Remaining registers, with what the write actually did
    if (!fabric) expect_defaults();
    if (fabric ? performed > 0 : late > 0) record_write(target, value);
    clears_seen.delete();
    clears_expected.delete();
    if (verbose) $display("NOTE %s: %s, %0d effects, %0d after the reset", what, response, performed, late);
    check_config(what);
    if (target == COUNTER_CLEAR) u_counters.fill();
  endtask

  // Request and answer times of one undisturbed access, each taken at the
  // first change after the access starts
  task automatic timed_access(logic write, logic [11:0] address, logic [31:0] value, string what,
                              output logic hung, output realtime issued_at, output realtime answered_at);
    logic [31:0] data;
    logic        error;
    logic        aborted;
    realtime     address_edge;
    realtime     request_at = 0.0;
    realtime     answer_at  = 0.0;
    @(posedge hclk);
    fork
      guarded_access(write, address, value, what, data, error, aborted, hung, address_edge);
      begin
        realtime start = $realtime;
        while (request_edge <= start && $realtime < start + first_limit * hclk_ns) #0.05;
        request_at = request_edge;
        while (ack_rise <= request_at && $realtime < start + first_limit * hclk_ns) #0.05;
        answer_at = ack_rise;
      end
    join
    issued_at   = request_at;
    answered_at = answer_at;
  endtask

  task automatic reset_sweep();
    logic [11:0] targets [5] = '{CAL_LEN, MF_LEN, LANE_MASK, LANE_AHEAD, COUNTER_CLEAR};
    logic        hung;
    realtime     first_edge;
    realtime     issued_at;
    realtime     answered_at;

    // Core edges from the issue to the answer of an undisturbed write
    wait_idle();
    effect_time.delete();
    effect_address.delete();
    effect_value.delete();
    effects_on = 1'b1;
    timed_access(1'b1, CAL_LEN, 32'd1, "write before the reset phase trials", hung, issued_at, answered_at);
    effects_on = 1'b0;
    if (hung) begin
      recover();
    end else begin
      cal_len_value = 32'd1;
      first_edge    = core_edge_after(issued_at, 1);
      ack_edges     = int'($floor((answered_at - first_edge) / CORE_PERIOD + 0.5)) + 1;
      write_edges   = ack_edges;
      if (effect_time.size() > 0) write_edges = int'($floor((effect_time[0] - first_edge) / CORE_PERIOD + 0.5)) + 1;
    end
    $display("NOTE reset phases: write at core_clk edge %0d and acknowledge at edge %0d after the request",
             write_edges, ack_edges);

    // The review's case first: a short core reset just after the core's
    // request synchronizer has taken the request, at every phase of hclk
    // against core_clk that the period gives, and the next transfer after
    // up to seven idle cycles
    for (int tenth = 0; tenth < 10; tenth++) begin
      for (int gap = 0; gap < 8; gap++) reset_trial(1'b0, CROSSING, 0, 1'b0, gap % 2 != 0 ? CAL_LEN : MF_LEN, gap, tenth);
    end
    begin
      string tenths = "";
      foreach (tenths_run[tenth]) if (tenths_run[tenth]) tenths = {tenths, $sformatf(" %0.1f", 0.1 * tenth)};
      $display("NOTE reset phases: review case with the address phase at%s ns after a core_clk edge", tenths);
    end

    for (int fabric = 0; fabric < 2; fabric++) begin
      for (int phase = 0; phase < 5; phase++) begin
        for (int place = 0; place < PLACES; place++) begin
          for (int long_reset = 0; long_reset < 2 - fabric; long_reset++) begin
            reset_trial(1'(fabric), phase_t'(phase), place, 1'(long_reset), targets[(phase + place + 2 * long_reset) % 5]);
          end
        end
      end
    end
    $display("NOTE reset phases: %0d trials, %0d writes ended with ERROR and %0d aborted, %0d followed by a transfer, %0d hangs",
             reset_trials, reset_errors, reset_aborted, reset_followed, hangs);
  endtask

  // ---------------------------------------------------------------------------
  // Both resets after a write
  // ---------------------------------------------------------------------------
  // hresetn and a core_rst_n pulse of 1 to 24 core cycles follow a write in
  // one of five orders, or cut it in one of two more. An answered write must
  // never take effect again, and the first read once the hclk side sees the
  // core out of reset returns the reset value, or the counter filled at the
  // core's release.

  int trial_misses [string];

  task automatic trial_miss(string test, string check, string message);
    string key = {test, " ", check};
    if (!trial_misses.exists(key)) trial_misses[key] = 0;
    trial_misses[key]++;
    bench_errors++;
    if (trial_misses[key] <= 4) $display("ERROR %0.3f ns: %s %s: %s", $realtime, test, check, message);
  endtask

  typedef enum {CORE_INSIDE, CORE_FIRST, CORE_ACROSS, CORE_AFTER, FABRIC_INSIDE, WRITE_CUT, ISSUE_RACE} pair_order_t;

  function automatic string order_name(pair_order_t order, int pulse);
    case (order)
      CORE_INSIDE:  return $sformatf("core_rst_n of %0d core cycles inside hresetn", pulse);
      CORE_FIRST:   return $sformatf("core_rst_n of %0d core cycles, then hresetn", pulse);
      CORE_ACROSS:  return $sformatf("core_rst_n of %0d core cycles across the hresetn release", pulse);
      CORE_AFTER:   return $sformatf("core_rst_n of %0d core cycles after the hresetn release", pulse);
      WRITE_CUT:    return $sformatf("hresetn in the write, then core_rst_n of %0d core cycles", pulse);
      ISSUE_RACE:   return $sformatf("core_rst_n of %0d core cycles in the write, hresetn just after", pulse);
      default:      return $sformatf("core_rst_n around hresetn, released %0d core cycles after it", pulse);
    endcase
  endfunction

  int pair_trials  = 0;
  int pair_cleared = 0;

  task automatic pair_trial(pair_order_t order, int pulse, logic [11:0] target);
    logic [31:0] value        = new_value(target, reset_value(target));
    int          fabric_edges = 6 + pulse % 7;
    realtime     offset       = 0.05 + 0.23 * (pulse % 4);
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] probe;
    logic        error;
    logic        aborted;
    logic        hung;
    logic        fabric_done = 1'b0;
    logic        write_done  = 1'b0;
    realtime     address_edge;
    realtime     start;
    realtime     fabric_at;
    realtime     core_at;
    realtime     first_reset;
    realtime     core_rise   = 0.0;
    realtime     fabric_rise = 0.0;
    realtime     ready_bound;
    int          raises_before;
    int          late = 0;
    int          kept = 0;
    string       what;

    what = $sformatf("%s, hresetn for %0d edges, after a write of %0h to %03h at hclk %0.2f ns",
                     order_name(order, pulse), fabric_edges, value, target, hclk_ns);
    wait_idle();

    // The write must leave reg_req set, so that a clear of the toggle is a
    // change that the core can take as a request
    if (reg_req !== 1'b0) u_ahb.read(ID, data);

    // Write, answered long before any reset, or cut by hresetn
    effect_time.delete();
    effect_address.delete();
    effect_value.delete();
    effects_on = 1'b1;
    @(posedge hclk);
    if (order == WRITE_CUT || order == ISSUE_RACE) begin
      fork
        begin
          u_ahb.access(1'b1, target, value, 3'd2, data, error, aborted);
          write_done = 1'b1;
        end
      join_none
    end else begin
      u_ahb.access(1'b1, target, value, 3'd2, data, error, aborted);
      if (error || aborted) trial_miss("reset_pairs", "write", {what, ": the write did not end OKAY"});
      repeat (4) @(posedge hclk);
      write_done = 1'b1;
    end

    // Resets
    #0.3;
    start = $realtime;
    case (order)
      WRITE_CUT: begin
        fabric_at = start + (1 + pulse % 4) * hclk_ns + offset;
        core_at   = fabric_at + (1 + pulse % 2) * hclk_ns;
      end
      ISSUE_RACE: begin
        core_at   = start + (1 + pulse % 3) * hclk_ns + offset;
        fabric_at = core_at + 0.2 + 0.1 * (pulse % 4);
      end
      CORE_INSIDE: begin
        fabric_at = start;
        core_at   = start + (2 + pulse % 3) * hclk_ns + offset;
      end
      CORE_FIRST: begin
        core_at   = start;
        fabric_at = start + (1 + pulse % 3) * hclk_ns + offset;
      end
      CORE_ACROSS: begin
        fabric_at = start;
        core_at   = start + (fabric_edges - 1) * hclk_ns + offset;
      end
      CORE_AFTER: begin
        fabric_at = start;
        core_at   = start + (fabric_edges + 1 + pulse % 3) * hclk_ns + offset;
      end
      default: begin
        core_at   = start;
        fabric_at = start + 2.0 * hclk_ns + offset;
      end
    endcase
    first_reset   = fabric_at < core_at ? fabric_at : core_at;
    raises_before = raises;
    fork
      begin
        #(fabric_at - $realtime);
        hresetn = 1'b0;
        repeat (fabric_edges) @(posedge hclk);
        #(hclk_ns / 8.0);
        hresetn     = 1'b1;
        fabric_rise = $realtime;
        fabric_done = 1'b1;
      end
      begin
        #(core_at - $realtime);
        core_rst_n = 1'b0;
        if (order == FABRIC_INSIDE) wait (fabric_done);
        #(pulse * CORE_PERIOD);
        core_rst_n = 1'b1;
        core_rise  = $realtime;

        // Counters filled as the core leaves reset, so that a repeated clear
        // shows in the first read
        @(posedge core_rst);
        u_counters.fill();
      end
    join
    wait (write_done);
    pair_trials++;
    if (raises != raises_before) pair_cleared++;

    // First read, as soon as the hclk side sees the core out of reset. A cut
    // write may still be performed once after the core reset.
    ready_bound = hclk_edge_after(core_edge_after(core_rise, 2), 3);
    while (hclk_edge < ready_bound - 0.001) @(posedge hclk);
    u_ahb.completion_limit = first_limit;
    probe = target == COUNTER_CLEAR ? counter_address(PROBE_LANE, PROBE_COUNTER) : target;
    guarded_access(1'b0, probe, 32'd0, {what, ", first read"}, data, error, aborted, hung, address_edge);
    u_ahb.completion_limit = transfer_limit;
    effects_on = 1'b0;
    if (hung) begin
      recover();
      return;
    end
    foreach (effect_time[i]) begin
      if (effect_time[i] > first_reset) late++;
      if (effect_time[i] > core_rise && (order == WRITE_CUT || order == ISSUE_RACE)) kept++;
    end
    if (target == COUNTER_CLEAR) expected = kept > 0 ? 32'd0 : counter_pattern(PROBE_LANE, PROBE_COUNTER);
    else                         expected = kept > 0 ? effect_of(target, value) : reset_value(target);
    if (error || aborted) begin
      trial_miss("reset_pairs", "first_read", $sformatf("%s: first read of %03h at %0.3f ns %s", what, probe,
                                                        address_edge, choose(error, "ended with ERROR", "aborted")));
    end else if (data != expected) begin
      trial_miss("reset_pairs", "first_read", $sformatf("%s: first read of %03h gives %08h, expected %08h", what,
                                                        probe, data, expected));
    end

    // The write took effect once, before the resets, or at most once if cut
    if (order == WRITE_CUT || order == ISSUE_RACE) begin
      if (effect_time.size() > 1) begin
        trial_miss("reset_pairs", "repeated", $sformatf("%s: the cut write took effect %0d times", what,
                                                        effect_time.size()));
      end
    end else begin
      if (late > 0) begin
        trial_miss("reset_pairs", "repeated", $sformatf("%s: the write took effect again after the first reset at %0.3f ns (%0d times)",
                                                        what, first_reset, late));
      end
      if (effect_time.size() - late != 1) begin
        trial_miss("reset_pairs", "write", $sformatf("%s: the write took effect %0d times before the resets", what,
                                                     effect_time.size() - late));
      end
    end
    if (verbose) begin
      $display("NOTE %s: reg_req changed %0d times in the resets, first read %08h", what, raises - raises_before, data);
    end

    expect_defaults();
    if (kept > 0) record_write(target, value);
    check_config(what);
    u_counters.fill();
  endtask

  task automatic pair_sweep(pair_order_t first, pair_order_t last, string writes);
    int trials  = pair_trials;
    int cleared = pair_cleared;
    for (int order = first; order <= last; order++) begin
      for (int pulse = 1; pulse <= 24; pulse++) begin
        pair_trial(pair_order_t'(order), pulse, LANE_MASK);
        pair_trial(pair_order_t'(order), pulse, COUNTER_CLEAR);
      end
    end
    $display("NOTE reset pairs after %s: %0d trials, reg_req cleared in %0d", writes, pair_trials - trials,
             pair_cleared - cleared);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset at the answering edges
  // ---------------------------------------------------------------------------
  // A core_rst_n pulse of 2.5 ns asserts at picosecond offsets around the
  // last three core_clk edges of an access. The access ends with ERROR, or
  // OKAY with its own data. A read never returns the data of the read before
  // it, and a write leaves the register at its reset value.

  localparam int EDGE_KINDS = 3;
  localparam realtime EDGE_OFFSETS [11] = '{-0.3, -0.1, -0.02, -0.005, -0.001, 0.0, 0.001, 0.005, 0.02, 0.1, 0.3};

  int answer_edges  = 9;
  int edge_trials   = 0;
  int edge_errors   = 0;

  task automatic edge_trial(int kind, int from_last, realtime offset);
    logic        write          = kind == 2;
    logic [11:0] before_address = kind == 1 ? STATUS : ID;
    logic [11:0] address        = kind == 0 ? STATUS : kind == 1 ? ID : LANE_MASK;
    logic [31:0] before_value;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic        hung;
    realtime     address_edge;
    realtime     start;
    realtime     at;
    realtime     released = -1.0;
    realtime     ready_bound;
    string       what;

    wait_idle();
    expect_defaults();
    before_value = before_address == ID ? ID_VALUE : expected_value(before_address);
    expected     = address == ID ? ID_VALUE : expected_value(address);
    value        = write ? new_value(LANE_MASK, ALL_LANES) : 32'd0;
    what = $sformatf("core_rst_n %0.3f ns from core_clk edge %0d of a %s of %03h after a read of %03h at hclk %0.2f ns",
                     offset, answer_edges + from_last, choose(write, "write", "read"), address, before_address, hclk_ns);

    // Access before, whose read data stand in reg_rdata
    u_ahb.read(before_address, data);
    if (data != before_value) begin
      trial_miss("answer_edges", "setup", $sformatf("%s: %03h reads %08h before the trial", what, before_address, data));
    end

    // Access under test and the reset
    start = $realtime;
    u_ahb.completion_limit = first_limit;
    fork
      guarded_access(write, address, value, what, data, error, aborted, hung, address_edge);
      begin
        while (request_edge <= start && $realtime < start + first_limit * hclk_ns) #0.05;
        at = core_edge_after(request_edge, answer_edges + from_last) + offset;
        if (request_edge <= start || at < $realtime) begin
          trial_miss("answer_edges", "phase", {what, ": the request was not seen in time"});
        end else begin
          #(at - $realtime);
          core_rst_n = 1'b0;
          #2.5;
          core_rst_n = 1'b1;
          released   = $realtime;
        end
      end
    join
    u_ahb.completion_limit = transfer_limit;
    edge_trials++;
    if (hung || released < 0.0) begin
      recover();
      return;
    end
    if (error) edge_errors++;

    if (aborted) begin
      trial_miss("answer_edges", "response", {what, ": aborted"});
    end else if (!error && !write && data != expected) begin
      trial_miss("answer_edges", data == before_value ? "stale_read" : "read_value",
                 $sformatf("%s: OKAY with %08h, expected %08h (the read before gave %08h)", what, data, expected,
                           before_value));
    end

    // Next transfer once the hclk side sees the core out of reset
    ready_bound = hclk_edge_after(core_edge_after(released, 2), 3);
    while (hclk_edge < ready_bound - 0.001) @(posedge hclk);
    u_ahb.completion_limit = first_limit;
    guarded_access(1'b0, write ? LANE_MASK : ID, 32'd0, {what, ", next read"}, data, error, aborted, hung,
                   address_edge);
    u_ahb.completion_limit = transfer_limit;
    if (hung) begin
      recover();
      return;
    end
    if (error || aborted) begin
      trial_miss("answer_edges", "next_transfer", {what, ": the next read did not end OKAY"});
    end else if (write && data != ALL_LANES) begin
      trial_miss("answer_edges", "write_kept", $sformatf("%s: LANE_MASK reads %08h after the reset, expected %08h",
                                                         what, data, ALL_LANES));
    end else if (!write && data != ID_VALUE) begin
      trial_miss("answer_edges", "next_transfer", $sformatf("%s: the next read gives %08h, not the ID", what, data));
    end
    if (verbose) $display("NOTE %s: %s", what, choose(error, "ERROR", "OKAY"));
  endtask

  task automatic edge_sweep();
    logic    hung;
    realtime issued_at;
    realtime answered_at;

    // Core edges from the request to the answer of an undisturbed read
    wait_idle();
    timed_access(1'b0, ID, 32'd0, "read before the answering edge trials", hung, issued_at, answered_at);
    if (hung || answered_at <= issued_at) begin
      trial_miss("answer_edges", "phase", "no answer to the read before the trials");
      recover();
      return;
    end
    answer_edges = int'($floor((answered_at - core_edge_after(issued_at, 1)) / CORE_PERIOD + 0.5)) + 1;

    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
      for (int from_last = -2; from_last <= 0; from_last++) begin
        foreach (EDGE_OFFSETS[i]) edge_trial(kind, from_last, EDGE_OFFSETS[i]);
      end
    end
    $display("NOTE answering edges: read answered at core_clk edge %0d after the request, %0d trials, %0d ended with ERROR",
             answer_edges, edge_trials, edge_errors);
    expect_defaults();
    check_config("after the answering edge trials");
  endtask

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------
  // Both resets are low from time 0 and the bus is idle. Every AHB output must
  // hold its reset value from the first hclk edge.

  task automatic check_reset_outputs(string when);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0) begin
      trial_miss("power_up", "reset_value", $sformatf("%s: ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata %08h", when,
                                                      ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  endtask

  task automatic power_up_trial();
    int          seed = 0;
    logic [31:0] data;
    logic        error;
    logic        aborted;

    void'($value$plusargs("verilator+seed+%d", seed));

    // Outputs sampled a quarter period after each edge
    for (int count = 1; count <= 6; count++) begin
      @(posedge hclk);
      #(hclk_ns / 4.0);
      check_reset_outputs($sformatf("hclk edge %0d with hresetn low since time 0 (seed %0d)", count, seed));
    end
    @(posedge hclk);
    #(hclk_ns / 8.0);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int count = 1; count <= 4; count++) begin
      @(posedge hclk);
      #(hclk_ns / 4.0);
      check_reset_outputs($sformatf("idle hclk edge %0d after the release (seed %0d)", count, seed));
    end
    repeat (20) @(posedge core_clk);
    @(posedge hclk);
    u_ahb.access(1'b0, ID, 32'd0, 3'd2, data, error, aborted);
    if (error || aborted || data != ID_VALUE) begin
      trial_miss("power_up", "first_read", $sformatf("read of ID after power-up gives %08h, %s (seed %0d)", data,
                                                     choose(error, "ERROR", "OKAY"), seed));
    end
    $display("NOTE power-up: seed %0d, hclk %0.2f ns", seed, hclk_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    #(400_000.0 * hclk_ns);
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    transfer_limit = 7 + int'($ceil(10.0 * CORE_PERIOD / hclk_ns));
    first_limit    = 2 * transfer_limit;
    u_ahb.completion_limit = transfer_limit;
    $display("RUN crossing, hclk period %0.2f ns from %0.2f ns, core_clk period %0.2f ns, transfer limits %0d and %0d hclk cycles",
             hclk_ns, hclk_start, CORE_PERIOD, transfer_limit, first_limit);

    if (power_up) begin
      power_up_trial();
      foreach (trial_misses[key]) $display("NOTE %s: %0d misses", key, trial_misses[key]);
      if (bench_errors + ahb_errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL power-up: %0d errors", bench_errors + ahb_errors);
      $finish;
    end

    // Release both resets, hresetn just after an hclk edge as AHB requires,
    // after both have been held for 5 hclk cycles
    repeat (16) @(posedge core_clk);
    repeat (6) @(posedge hclk);
    #(hclk_ns / 8.0);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    repeat (4) @(posedge hclk);
    rules_on = 1'b1;

    check_register_map();
    check_lane_ahead();
    cut_sweep();
    core_reset_accesses();
    reset_sweep();
    pulse_sweep();
    pair_sweep(CORE_INSIDE, FABRIC_INSIDE, "answered writes");
    edge_sweep();

    // Writes cut by both resets come last, because a crossing assertion that
    // fails there stops the run
    pair_sweep(WRITE_CUT, ISSUE_RACE, "cut writes");

    $display("NOTE %0d hresetn cuts, %0d writes performed; %0d core reset pulses, %0d OKAY, %0d acknowledged after the pulse",
             cuts, cuts_kept, pulses_run, pulses_okay, pulses_after);
    check_clears("end of run");
    $display("NOTE LANE_AHEAD: %0d reads checked, %0d of them while the bits changed, %0d clear pulses",
             ahead_reads, ahead_moved, clears_total);
    foreach (ahead_misses[check]) $display("NOTE LANE_AHEAD %s: %0d misses", check, ahead_misses[check]);
    foreach (reset_misses[check]) $display("NOTE E8 %s: %0d misses", check, reset_misses[check]);
    foreach (trial_misses[key]) $display("NOTE %s: %0d misses", key, trial_misses[key]);
    if (bench_errors + ahb_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL crossing: %0d errors (bench %0d, AHB %0d)", bench_errors + ahb_errors, bench_errors,
               ahb_errors);
    end
    $finish;
  end

endmodule
