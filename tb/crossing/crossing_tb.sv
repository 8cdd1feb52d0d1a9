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

  initial begin
    #0.2;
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

  ahb_slave u_ahb_slave (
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
  // The core may copy address and data at any core edge while the request is
  // up, and the slave takes the read data at an hclk edge while the
  // acknowledge is up. Neither side may change what the other samples until
  // the handshake has ended, whatever the ratio of the clocks.

  logic                      rules_on = 1'b0;
  logic [REG_DATA_BITS+10:0] holding;

  assign holding = {reg_addr, reg_write, reg_wdata};

  holding_while_busy: assert property (
    @(posedge hclk) disable iff (!rules_on) (reg_req || reg_ack) |=> $stable(holding))
    else $error("CROSSING holding registers changed at the hclk edge of %0.3f ns while reg_req or reg_ack was high (hclk %0.2f ns)",
                $realtime - hclk_ns, hclk_ns);

  holding_at_raise: assert property (
    @(posedge hclk) disable iff (!rules_on) $rose(reg_req) |-> $stable(holding))
    else $error("CROSSING holding registers changed at the hclk edge of %0.3f ns that raised reg_req (hclk %0.2f ns)",
                $realtime - hclk_ns, hclk_ns);

  read_data_while_ack: assert property (
    @(posedge core_clk) disable iff (!rules_on) reg_ack |=> $stable(reg_rdata))
    else $error("CROSSING reg_rdata changed at the core_clk edge of %0.3f ns while reg_ack was high (hclk %0.2f ns)",
                $realtime - CORE_PERIOD, hclk_ns);

  // The acknowledge is a core register, so it is low from the first core edge
  // in reset
  ack_in_core_reset: assert property (
    @(posedge core_clk) disable iff (!rules_on) !core_rst |=> !reg_ack)
    else $error("CROSSING reg_ack high at %0.3f ns after a core_clk edge in core reset", $realtime);

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int    bench_errors = 0;
  logic  verbose      = $test$plusargs("verbose");

  task automatic fail(string message);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Requests raised, and the times of the last acknowledge and of the last
  // release of the core's synchronized reset
  int      raises       = 0;
  realtime ack_rise     = 0.0;
  realtime core_release = 0.0;

  always @(posedge reg_req)  raises++;
  always @(posedge reg_ack)  ack_rise     = $realtime;
  always @(posedge core_rst) core_release = $realtime;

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

  logic watching    = 1'b0;
  logic own_request = 1'b0;
  int   reset_seen  = 0;
  int   ack_seen    = 0;
  int   fabric_edge = 0;

  // Synchronizer outputs as the slave samples them at each hclk edge
  always @(posedge hclk) begin
    fabric_edge++;
    if (watching) begin
      if (!u_ahb_slave.core_ready && reset_seen == 0) reset_seen = fabric_edge;
      if (u_ahb_slave.ack && own_request && ack_seen == 0) ack_seen = fabric_edge;
      if (reg_req) own_request = 1'b1;
    end
  end

  task automatic pulse_trial(int trial, realtime offset, realtime width);
    logic [11:0] targets [3] = '{MF_LEN, CAL_LEN, LANE_MASK};
    logic [11:0] target      = targets[trial % 3];
    logic [31:0] value;
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic        acknowledged_after;
    string       what;

    expect_defaults();
    value = new_value(target, expected_value(target));
    what  = $sformatf("core reset of %0.2f ns at %0.2f ns after the address phase of a write of %0h to %03h",
                      width, offset, value, target);
    u_ahb.completion_limit = first_limit;
    fork
      begin
        @(posedge hclk);
        #(hclk_ns / 8.0);
        watching    = 1'b1;
        own_request = 1'b0;
        reset_seen  = 0;
        ack_seen    = 0;
        u_ahb.access(1'b1, target, value, 3'd2, data, error, aborted);
        watching = 1'b0;
      end
      begin
        @(posedge hclk);
        #(hclk_ns + offset);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
      end
    join
    u_ahb.completion_limit = transfer_limit;
    if (error != (reset_seen != 0 && (ack_seen == 0 || reset_seen <= ack_seen))) begin
      fail($sformatf("%s: response %0d, with the core reset seen at hclk edge %0d and the acknowledge at %0d",
                     what, error, reset_seen, ack_seen));
    end

    // Wait until the hclk side sees the core out of reset
    wait (core_rst === 1'b1);
    repeat (4) @(posedge hclk);
    acknowledged_after = !error && ack_rise > core_release;
    pulses_run++;
    if (!error) pulses_okay++;
    if (acknowledged_after) pulses_after++;

    u_ahb.read(target, data);
    if (data == value) begin
      record_write(target, value);
    end else if (data != expected_value(target)) begin
      fail($sformatf("%s: %03h reads %08h, neither the value written nor its reset value", what, target, data));
    end else if (acknowledged_after) begin
      fail($sformatf("%s: ended OKAY on an acknowledge at %0.3f ns after the reset ended at %0.3f ns, but the write was lost",
                     what, ack_rise, core_release));
    end
    if (verbose) $display("NOTE %s: response %0d, %03h reads %08h", what, error, target, data);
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

    // Release both resets, hresetn just after an hclk edge as AHB requires
    repeat (16) @(posedge core_clk);
    @(posedge hclk);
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
    pulse_sweep();

    $display("NOTE %0d hresetn cuts, %0d writes performed; %0d core reset pulses, %0d OKAY, %0d acknowledged after the pulse",
             cuts, cuts_kept, pulses_run, pulses_okay, pulses_after);
    check_clears("end of run");
    $display("NOTE LANE_AHEAD: %0d reads checked, %0d of them while the bits changed, %0d clear pulses",
             ahead_reads, ahead_moved, clears_total);
    foreach (ahead_misses[check]) $display("NOTE LANE_AHEAD %s: %0d misses", check, ahead_misses[check]);
    if (bench_errors + ahb_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL crossing: %0d errors (bench %0d, AHB %0d)", bench_errors + ahb_errors, bench_errors,
               ahb_errors);
    end
    $finish;
  end

endmodule
