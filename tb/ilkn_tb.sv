// -----------------------------------------------------------------------------
// ilkn_tb.sv : self-checking top-level testbench of ilkn16_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ilkn_tb;

  import ilkn_ref_pkg::*;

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
  localparam logic [31:0] ALL_LANES     = 32'((64'd1 << LANES) - 1);
  localparam logic [31:0] LOWER_HALF    = 32'((64'd1 << (LANES / 2)) - 1);
  localparam logic [31:0] FIVE_LANES    = 32'h25 | 32'(64'd5 << (LANES - 3));
  localparam logic [31:0] LAST_QUAD     = ALL_LANES & ~32'((64'd1 << (LANES - LANES_PER_QUAD)) - 1);

  // One lane of every quad: 0, 5, 10 and 15 at four lanes a quad
  function automatic logic [31:0] diagonal();
    logic [31:0] lanes = '0;
    for (int quad = 0; quad < QUADS; quad++) lanes[quad * LANES_PER_QUAD + quad % LANES_PER_QUAD] = 1'b1;
    return lanes;
  endfunction

  localparam logic [31:0] DIAGONAL_LANES = diagonal();

  localparam int COUNTER_CRC32      = 0;
  localparam int COUNTER_HEADER     = 1;
  localparam int COUNTER_WORD_LOCK  = 2;
  localparam int COUNTER_SCRAMBLER  = 3;
  localparam int COUNTER_METAFRAME  = 4;

  // Workload
  localparam int WORKLOAD_MFL       = 2048;
  localparam int WORKLOAD_PACKETS   = 1600;
  localparam int SHORT_MFL          = 128;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real    period_ns = 1.0;
  logic   core_clk  = 1'b0;
  logic   hclk      = 1'b0;
  logic   core_rst_n = 1'b1;
  logic   hresetn    = 1'b1;
  longint cycle      = 0;

  // Both resets fall before the first edge, so that the synchronizers see an
  // asserting edge even when their flops start at one
  initial begin
    #0.2;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd offset, so its edges never meet core_clk's
  real hclk_ns = 4.0;

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    #1.37;
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Core reset as the bench units see it. A pulse between two edges resets
  // the design through its asynchronous synchronizer, so it is held here
  // until the next edge.
  logic core_pulse = 1'b0;
  logic bench_rst_n;

  always @(negedge core_rst_n) core_pulse = 1'b1;
  always @(posedge core_clk) if (core_rst_n) core_pulse <= 1'b0;
  assign bench_rst_n = core_rst_n & ~core_pulse;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [67*LANES-1:0] ln_tx_data;
  logic [LANES-1:0]    ln_tx_valid;
  logic [67*LANES-1:0] ln_rx_data;
  logic [LANES-1:0]    ln_rx_valid;
  logic [LANES-1:0]    ln_rx_slip;

  logic                us_tx_valid;
  logic [7:0]          us_tx_ready;
  logic [255:0]        us_tx_data;
  logic                us_tx_sop;
  logic                us_tx_eop;
  logic [4:0]          us_tx_bytes;
  logic                us_tx_err;
  logic [2:0]          us_tx_chan;
  logic [7:0]          us_fc_xoff = 8'h00;

  logic [3:0]          us_rx_valid;
  logic [255:0]        us_rx_data;
  logic [11:0]         us_rx_chan;
  logic [3:0]          us_rx_sop;
  logic [3:0]          us_rx_eop;
  logic [11:0]         us_rx_bytes;
  logic [3:0]          us_rx_err;

  logic                ahb_hsel;
  logic                ahb_hwrite;
  logic                ahb_hready;
  logic [11:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic [2:0]          ahb_hsize;
  logic [31:0]         ahb_hwdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic [31:0]         ahb_hrdata;

  logic [ilkn_pkg::SCAN_CHAINS_TOP-1:0] scan_out;

  // Every input reaches its pin 100 ps after the edge that launched it. A
  // flop on a gated clock could otherwise take the new value at that edge in
  // a simulator that settles derived clocks after the bench's assignments.
  localparam realtime PIN_DELAY = 0.1;

  logic [67*LANES-1:0] ln_rx_data_pin;
  logic [LANES-1:0]    ln_rx_valid_pin;
  logic                us_tx_valid_pin;
  logic [255:0]        us_tx_data_pin;
  logic                us_tx_sop_pin;
  logic                us_tx_eop_pin;
  logic [4:0]          us_tx_bytes_pin;
  logic                us_tx_err_pin;
  logic [2:0]          us_tx_chan_pin;
  logic [7:0]          us_fc_xoff_pin;
  logic                ahb_hsel_pin;
  logic                ahb_hwrite_pin;
  logic                ahb_hready_pin;
  logic [11:0]         ahb_haddr_pin;
  logic [1:0]          ahb_htrans_pin;
  logic [2:0]          ahb_hsize_pin;
  logic [31:0]         ahb_hwdata_pin;

  assign #PIN_DELAY ln_rx_data_pin  = ln_rx_data;
  assign #PIN_DELAY ln_rx_valid_pin = ln_rx_valid;
  assign #PIN_DELAY us_tx_valid_pin = us_tx_valid;
  assign #PIN_DELAY us_tx_data_pin  = us_tx_data;
  assign #PIN_DELAY us_tx_sop_pin   = us_tx_sop;
  assign #PIN_DELAY us_tx_eop_pin   = us_tx_eop;
  assign #PIN_DELAY us_tx_bytes_pin = us_tx_bytes;
  assign #PIN_DELAY us_tx_err_pin   = us_tx_err;
  assign #PIN_DELAY us_tx_chan_pin  = us_tx_chan;
  assign #PIN_DELAY us_fc_xoff_pin  = us_fc_xoff;
  assign #PIN_DELAY ahb_hsel_pin    = ahb_hsel;
  assign #PIN_DELAY ahb_hwrite_pin  = ahb_hwrite;
  assign #PIN_DELAY ahb_hready_pin  = ahb_hready;
  assign #PIN_DELAY ahb_haddr_pin   = ahb_haddr;
  assign #PIN_DELAY ahb_htrans_pin  = ahb_htrans;
  assign #PIN_DELAY ahb_hsize_pin   = ahb_hsize;
  assign #PIN_DELAY ahb_hwdata_pin  = ahb_hwdata;

  ilkn16_top dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .ln_tx_data    (ln_tx_data),
    .ln_tx_valid   (ln_tx_valid),
    .ln_rx_data    (ln_rx_data_pin),
    .ln_rx_valid   (ln_rx_valid_pin),
    .ln_rx_slip    (ln_rx_slip),
    .us_tx_valid   (us_tx_valid_pin),
    .us_tx_ready   (us_tx_ready),
    .us_tx_data    (us_tx_data_pin),
    .us_tx_sop     (us_tx_sop_pin),
    .us_tx_eop     (us_tx_eop_pin),
    .us_tx_bytes   (us_tx_bytes_pin),
    .us_tx_err     (us_tx_err_pin),
    .us_tx_chan    (us_tx_chan_pin),
    .us_fc_xoff    (us_fc_xoff_pin),
    .us_rx_valid   (us_rx_valid),
    .us_rx_data    (us_rx_data),
    .us_rx_chan    (us_rx_chan),
    .us_rx_sop     (us_rx_sop),
    .us_rx_eop     (us_rx_eop),
    .us_rx_bytes   (us_rx_bytes),
    .us_rx_err     (us_rx_err),
    .ahb_hsel      (ahb_hsel_pin),
    .ahb_hwrite    (ahb_hwrite_pin),
    .ahb_hready    (ahb_hready_pin),
    .ahb_haddr     (ahb_haddr_pin),
    .ahb_htrans    (ahb_htrans_pin),
    .ahb_hsize     (ahb_hsize_pin),
    .ahb_hwdata    (ahb_hwdata_pin),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench units
  // ---------------------------------------------------------------------------

  int   mfl_expected = 2048;
  int   mfl_before   = 2048;
  logic mfl_switch   = 1'b0;
  logic mfl_free     = 1'b0;
  int   cal_len_expected = 64;
  logic cal_len_changed  = 1'b0;
  logic [7:0] xoff_before = 8'h00;
  logic [7:0] far_xoff    = 8'h00;

  logic [LANES-1:0]            word_valid;
  logic [LANES-1:0][66:0]      word_line;
  logic [LANES-1:0][2:0]       word_kind;
  logic [LANES-1:0][1:0]       word_header;
  logic [LANES-1:0][63:0]      word_clear;
  logic [LANES-1:0][31:0]      word_count;
  longint                      word_cycle;
  logic [LANES-1:0][LANES-1:0] announced_mask;
  logic [LANES-1:0][1:0]       announced_status;
  logic [LANES-1:0]            active_mask;
  longint                      stream_words;

  int monitor_errors;
  int gearbox_errors;
  int stream_errors;
  int scoreboard_errors;
  int ahb_errors;
  int bench_errors = 0;

  lane_monitor u_monitor (
    .clk              (core_clk),
    .rst_n            (bench_rst_n),
    .cycle            (cycle),
    .ln_tx_data       (ln_tx_data),
    .ln_tx_valid      (ln_tx_valid),
    .mfl              (mfl_expected),
    .mfl_before       (mfl_before),
    .mfl_switch       (mfl_switch),
    .mfl_free         (mfl_free),
    .word_valid       (word_valid),
    .word_line        (word_line),
    .word_kind        (word_kind),
    .word_header      (word_header),
    .word_clear       (word_clear),
    .word_count       (word_count),
    .word_cycle       (word_cycle),
    .announced_mask   (announced_mask),
    .announced_status (announced_status),
    .errors           (monitor_errors)
  );

  gearbox u_gearbox (
    .clk         (core_clk),
    .cycle       (cycle),
    .tx_valid    (word_valid),
    .tx_line     (word_line),
    .tx_kind     (word_kind),
    .tx_clear    (word_clear),
    .tx_count    (word_count),
    .ln_rx_data  (ln_rx_data),
    .ln_rx_valid (ln_rx_valid),
    .ln_rx_slip  (ln_rx_slip),
    .errors      (gearbox_errors)
  );

  tx_stream_checker u_stream (
    .clk             (core_clk),
    .rst_n           (bench_rst_n),
    .cycle           (cycle),
    .word_valid      (word_valid),
    .word_kind       (word_kind),
    .word_header     (word_header),
    .word_clear      (word_clear),
    .announced_mask  (announced_mask),
    .cal_len         (cal_len_expected),
    .cal_len_changed (cal_len_changed),
    .xoff            (us_fc_xoff),
    .xoff_before     (xoff_before),
    .far_xoff        (far_xoff),
    .active_mask     (active_mask),
    .stream_words    (stream_words),
    .errors          (stream_errors)
  );

  rx_scoreboard u_scoreboard (
    .clk         (core_clk),
    .rst_n       (bench_rst_n),
    .cycle       (cycle),
    .us_rx_valid (us_rx_valid),
    .us_rx_data  (us_rx_data),
    .us_rx_chan  (us_rx_chan),
    .us_rx_sop   (us_rx_sop),
    .us_rx_eop   (us_rx_eop),
    .us_rx_bytes (us_rx_bytes),
    .us_rx_err   (us_rx_err),
    .errors      (scoreboard_errors)
  );

  user_tx_driver u_driver (
    .clk         (core_clk),
    .us_tx_ready (us_tx_ready),
    .us_tx_valid (us_tx_valid),
    .us_tx_data  (us_tx_data),
    .us_tx_sop   (us_tx_sop),
    .us_tx_eop   (us_tx_eop),
    .us_tx_bytes (us_tx_bytes),
    .us_tx_err   (us_tx_err),
    .us_tx_chan  (us_tx_chan)
  );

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
  // Error reporting
  // ---------------------------------------------------------------------------

  string test_name = "workload";
  logic  verbose   = $test$plusargs("verbose");

  function automatic int total_errors();
    return bench_errors + monitor_errors + gearbox_errors + stream_errors + scoreboard_errors + ahb_errors;
  endfunction

  task automatic fail(string message);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors (bench %0d, lane monitor %0d, gearbox %0d, transmit stream %0d, receive %0d, AHB %0d)",
               test_name, total_errors(), bench_errors, monitor_errors, gearbox_errors, stream_errors,
               scoreboard_errors, ahb_errors);
    end
    $finish;
  endtask

  // A run stops early once the log holds enough to diagnose it
  always @(posedge core_clk) begin
    if (total_errors() >= 60) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
      $finish;
    end
  end

  longint watchdog_cycles = 400_000;

  always @(posedge core_clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules during core reset
  // ---------------------------------------------------------------------------

  // Registered outputs clear at the first edge after core_rst_n falls, so
  // they are checked from the second edge on. The reset at power-up is left
  // out, because flops that start unknown may need more edges.
  int   reset_cycles   = 0;
  logic core_was_ready = 1'b0;

  always @(posedge core_clk) begin
    reset_cycles <= core_rst_n ? 0 : reset_cycles + 1;
    if (core_rst_n) core_was_ready <= 1'b1;
    if (!core_rst_n && core_was_ready && reset_cycles >= 1) begin
      string late;
      late = "";
      if (us_tx_ready !== '0) late = {late, " us_tx_ready"};
      if (ln_tx_valid !== '0) late = {late, " ln_tx_valid"};
      if (ln_tx_data !== '0)  late = {late, " ln_tx_data"};
      if (ln_rx_slip !== '0)  late = {late, " ln_rx_slip"};
      if (us_rx_valid !== '0) late = {late, " us_rx_valid"};
      if (us_rx_data !== '0)  late = {late, " us_rx_data"};
      if (us_rx_chan !== '0)  late = {late, " us_rx_chan"};
      if (us_rx_sop !== '0)   late = {late, " us_rx_sop"};
      if (us_rx_eop !== '0)   late = {late, " us_rx_eop"};
      if (us_rx_bytes !== '0) late = {late, " us_rx_bytes"};
      if (us_rx_err !== '0)   late = {late, " us_rx_err"};
      if (late != "") fail($sformatf("not at reset value at edge %0d after core_rst_n fell:%s", reset_cycles + 1, late));
    end
  end

  // The AHB outputs idle from the second hclk edge after hresetn falls
  int   fabric_reset_edges = 0;
  logic fabric_was_ready   = 1'b0;

  always @(posedge hclk) begin
    fabric_reset_edges <= hresetn ? 0 : fabric_reset_edges + 1;
    if (hresetn) fabric_was_ready <= 1'b1;
    if (!hresetn && fabric_was_ready && fabric_reset_edges >= 1 &&
        (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)) begin
      fail($sformatf("AHB outputs %b %b %h at edge %0d after hresetn fell", ahb_hreadyout, ahb_hresp, ahb_hrdata,
                     fabric_reset_edges + 1));
    end
  end

  // ---------------------------------------------------------------------------
  // Slip pulses
  // ---------------------------------------------------------------------------

  // The lane ignores 4 words after each slip, so the next pulse can come
  // from the fifth word at the earliest
  int slip_count [LANES] = '{default: 0};
  int slip_words [LANES] = '{default: 5};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!bench_rst_n) begin
        slip_words[lane] = 5;
      end else if (ln_rx_slip[lane] === 1'b1) begin
        if (slip_words[lane] < 5) fail($sformatf("lane %0d: ln_rx_slip %0d words after the previous pulse", lane, slip_words[lane]));
        slip_count[lane]++;
        slip_words[lane] = 0;
      end else if (ln_rx_valid[lane]) begin
        slip_words[lane]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Calendar values as sampled by the transmitter
  // ---------------------------------------------------------------------------

  logic [7:0] xoff_last = 8'h00;
  longint     xoff_changed_at = 0;

  always @(posedge core_clk) begin
    if (us_fc_xoff != xoff_last) begin
      xoff_before     <= xoff_last;
      xoff_changed_at <= cycle;
    end else if (cycle - xoff_changed_at > 100) begin
      xoff_before <= us_fc_xoff;
    end
    xoff_last <= us_fc_xoff;
  end

  // ---------------------------------------------------------------------------
  // Latency
  // ---------------------------------------------------------------------------

  longint      accept_edge [logic [63:0]];
  logic [63:0] word_place  [logic [63:0]];
  logic        measure_tx = 1'b0;
  logic        measure_rx = 1'b0;
  int          tx_latency_max = -1;
  int          tx_measured = 0;
  int          tx_late     = 0;
  int          rx_measured = 0;
  int          rx_min   [LANES];
  int          rx_max   [LANES];
  int          rx_count [LANES];

  // Lanes 4c to 4c+3 leave in cycle c of their row
  function automatic int design_latency(int lane);
    return 11 + lane / SEGMENTS;
  endfunction

  task automatic latency_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_min[lane]   = 1 << 30;
      rx_max[lane]   = -1;
      rx_count[lane] = 0;
    end
  endtask

  initial latency_clear();

  // Last edge at which a word of the row was sampled on any locked lane;
  // lanes that are not on a word boundary have no edge for it
  function automatic longint row_arrival(logic [31:0] count);
    longint latest = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      longint edge_in = u_gearbox.rx_edge(lane, count);
      if (edge_in > latest) latest = edge_in;
    end
    return latest;
  endfunction

  always @(posedge core_clk) begin
    if (!bench_rst_n) begin
      accept_edge.delete();
      word_place.delete();
    end else begin

      // Beat taken on the user bus
      if (us_tx_valid && us_tx_ready[us_tx_chan]) accept_edge[us_tx_data[63:0]] = cycle;

      // First word of a beat on the lanes, and where every data word went
      for (int lane = 0; lane < LANES; lane++) begin
        if (word_valid[lane] && word_kind[lane] == KIND_PAYLOAD && word_header[lane] == HEADER_DATA) begin
          logic [63:0] word;
          word = word_clear[lane];
          if (accept_edge.exists(word)) begin
            if (measure_tx) begin
              int latency;
              latency = int'(word_cycle - accept_edge[word]);
              if (latency > tx_latency_max) tx_latency_max = latency;
              if (latency > 13) tx_late++;
              if (latency > 13 && tx_late <= 10) begin
                $display("NOTE beat taken at edge %0d (channel %0d packet %0d word %0d) reached lane %0d at edge %0d",
                         accept_edge[word], word_channel(word), word_number(word), word_index(word), lane, word_cycle);
              end
              tx_measured++;
            end
            accept_edge.delete(word);
          end
          word_place[word] = {32'(lane), word_count[lane]};
        end
      end

      // Receive latency of every data word, per lane, from its row's arrival
      for (int s = 0; s < 4; s++) begin
        logic [63:0] word;
        word = us_rx_data[64*s +: 64];
        if (us_rx_valid[s] && word_place.exists(word)) begin
          int     lane;
          longint edge_in;
          lane    = int'(word_place[word][63:32]);
          edge_in = row_arrival(word_place[word][31:0]);
          if (s != lane % SEGMENTS) fail($sformatf("word %h of lane %0d received in segment %0d", word, lane, s));
          if (measure_rx && edge_in >= 0) begin
            int latency;
            latency = int'(cycle - edge_in);
            if (latency < rx_min[lane]) rx_min[lane] = latency;
            if (latency > rx_max[lane]) rx_max[lane] = latency;
            rx_count[lane]++;
            rx_measured++;
          end
          word_place.delete(word);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel buffer room
  // ---------------------------------------------------------------------------

  // A beat counts as held in the channel buffer from the edge after the one
  // that took it until the gearbox has sampled its last word, which bounds
  // the buffer's count from above. Another channel's ready shows that the
  // window is open, so ready must be high wherever that bound leaves room.
  localparam int BUFFER_BEATS = 16;

  typedef struct {
    logic [63:0] last;
    longint      taken;
    longint      sent;
  } held_beat_t;

  held_beat_t held_beats [CHANNELS][$];
  logic [7:0] ready_before  = '0;
  logic [7:0] taken_before  = '0;
  logic [7:0] taken_earlier = '0;
  logic [7:0] room_refused  = '0;
  int         room_edges    = 0;
  int         refused_edges [CHANNELS] = '{default: 0};
  int         refused_runs  [CHANNELS] = '{default: 0};

  function automatic logic [63:0] beat_last_word(logic [255:0] data, logic eop, logic [4:0] bytes);
    int words = !eop || bytes == 0 ? 4 : (int'(bytes) + 7) / 8;
    return data[64 * (words - 1) +: 64];
  endfunction

  function automatic int beats_held(int channel, longint at);
    int count = 0;
    foreach (held_beats[channel][i]) begin
      if (held_beats[channel][i].taken <= at - 3 &&
          (held_beats[channel][i].sent < 0 || held_beats[channel][i].sent > at - 2)) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge core_clk) begin
    if (!bench_rst_n) begin
      for (int c = 0; c < CHANNELS; c++) held_beats[c].delete();
      ready_before  = '0;
      taken_before  = '0;
      taken_earlier = '0;
      room_refused  = '0;
      room_edges    = 0;
    end else begin
      logic [7:0] taken_now;

      // Last words sampled by the gearbox. The words of a channel leave in
      // order, so only its oldest beat not yet sent is compared.
      if (word_valid != '0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (word_valid[lane] && word_kind[lane] == KIND_PAYLOAD && word_header[lane] == HEADER_DATA) begin
            int channel;
            channel = int'(word_channel(word_clear[lane]));
            foreach (held_beats[channel][i]) begin
              if (held_beats[channel][i].sent < 0) begin
                if (held_beats[channel][i].last == word_clear[lane]) held_beats[channel][i].sent = word_cycle;
                break;
              end
            end
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        while (held_beats[c].size() > 0 && held_beats[c][0].sent >= 0 && held_beats[c][0].sent <= cycle - 2) begin
          void'(held_beats[c].pop_front());
        end
      end

      // Ready against the bound, once the first edges after reset have passed
      if (room_edges >= 4) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (us_tx_ready[c] === 1'b0 && (us_tx_ready & ~(8'd1 << c)) != '0 &&
              beats_held(c, cycle) + int'(taken_earlier[c]) + int'(ready_before[c]) + 1 <= BUFFER_BEATS) begin
            if (!room_refused[c]) begin
              refused_runs[c]++;
              fail($sformatf("us_tx_ready[%0d] low at edge %0d while us_tx_ready is %h, with at most %0d beats of channel %0d held (%0d taken two edges before, ready %0d the cycle before)",
                             c, cycle, us_tx_ready, beats_held(c, cycle), c, taken_earlier[c], ready_before[c]));
            end
            room_refused[c] = 1'b1;
            refused_edges[c]++;
          end else begin
            room_refused[c] = 1'b0;
          end
        end
      end

      // Beat taken at this edge
      taken_now = '0;
      if (us_tx_valid && us_tx_ready[us_tx_chan]) begin
        held_beats[us_tx_chan].push_back('{beat_last_word(us_tx_data, us_tx_eop, us_tx_bytes), cycle, -1});
        taken_now[us_tx_chan] = 1'b1;
      end
      taken_earlier = taken_before;
      taken_before  = taken_now;
      ready_before  = us_tx_ready;
      room_edges++;
    end
  end

  // ---------------------------------------------------------------------------
  // Metaframe events on lane 0 and announced masks
  // ---------------------------------------------------------------------------

  longint          sync_count = 0;
  logic [LANES-1:0] forbidden_mask = '0;
  logic [LANES-1:0] announced_in [longint];

  always @(posedge core_clk) begin
    if (word_valid[0] && word_kind[0] == KIND_SYNC) begin
      sync_count <= sync_count + 1;
      if (verbose) $display("NOTE cycle %0d: metaframe starts on lane 0", word_cycle);
    end
    if (word_valid[0] && word_kind[0] == KIND_DIAG) announced_in[sync_count] = announced_mask[0];
    if (word_valid[0] && word_kind[0] == KIND_DIAG && forbidden_mask != '0 &&
        announced_mask[0] == forbidden_mask) begin
      fail($sformatf("mask %h was announced although a later write replaced it", forbidden_mask));
    end
    if (word_valid[0] && word_kind[0] == KIND_DIAG && bench_rst_n && !mask_allowed(announced_mask[0], word_cycle)) begin
      fail($sformatf("diagnostic words announce mask %h, LANE_MASK was written %h at cycle %0d, %h before it",
                     announced_mask[0], mask_written, mask_written_at, mask_earlier));
    end
  end

  // ---------------------------------------------------------------------------
  // LANE_MASK as written on the bus
  // ---------------------------------------------------------------------------

  // Word writes with a lane bit set, taken from the pins. A write that ends
  // OKAY sets the mask. One cut by hresetn may or may not be performed, so
  // its value stays allowed until the next write ends.
  logic [LANES-1:0] mask_written    = '1;
  logic [LANES-1:0] mask_earlier    = '1;
  logic [LANES-1:0] mask_open       = '1;
  longint           mask_written_at = 0;
  logic             mask_phase      = 1'b0;
  logic             bus_ready;
  logic             bus_error;

  always @(negedge hclk) begin
    bus_ready = ahb_hreadyout;
    bus_error = ahb_hresp;
  end

  always @(negedge hresetn) if (mask_phase) mask_open = ahb_hwdata_pin[LANES-1:0];

  always @(posedge core_clk) begin
    if (!bench_rst_n) begin
      mask_written = '1;
      mask_earlier = '1;
      mask_open    = '1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      mask_phase = 1'b0;
    end else begin
      if (mask_phase && bus_ready) begin
        if (!bus_error && ahb_hwdata_pin[LANES-1:0] != '0) begin
          mask_earlier    = mask_written;
          mask_written    = ahb_hwdata_pin[LANES-1:0];
          mask_written_at = cycle;
        end
        mask_open  = mask_written;
        mask_phase = 1'b0;
      end else if (mask_phase && ahb_hwdata_pin[LANES-1:0] != '0) begin
        mask_open = ahb_hwdata_pin[LANES-1:0];
      end
      if (ahb_hready_pin && ahb_hsel_pin && ahb_htrans_pin[1]) begin
        mask_phase = ahb_hwrite_pin && ahb_hsize_pin == 3'd2 && ahb_haddr_pin[11:2] == LANE_MASK[11:2];
      end
    end
  end

  // The diagnostic words carry the value that LANE_MASK held two edges
  // before the last payload slot, sampled by the gearbox five edges later,
  // so a write that ended within four cycles of the word may not be in them
  function automatic logic mask_allowed(logic [LANES-1:0] announced, longint seen);
    return announced == mask_written || announced == mask_open ||
           (announced == mask_earlier && mask_written_at >= seen - 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic source
  // ---------------------------------------------------------------------------

  localparam int FEED_OFF      = 0;
  localparam int FEED_WORKLOAD = 1;
  localparam int FEED_RANDOM   = 2;

  logic [15:0] workload_list [WORKLOAD_PACKETS];
  int          workload_next = 0;
  int          feed_mode     = FEED_OFF;
  int          feed_limit    = 16;
  int          feed_min      = 8;
  int          feed_max      = 512;
  logic [7:0]  feed_channels = 8'hFF;
  logic [63:0] random_state  = 64'h9E37_79B9_7F4A_7C15;

  function automatic int random_below(int limit);
    random_state = next_random(random_state);
    return int'(random_state[47:16] % 32'(limit));
  endfunction

  function automatic int random_channel(logic [7:0] allowed);
    int channel;
    do channel = random_below(CHANNELS); while (!allowed[channel]);
    return channel;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && feed_mode != FEED_OFF && u_driver.queued_total() < feed_limit) begin
      if (feed_mode == FEED_WORKLOAD) begin
        u_driver.queue_packet(int'(workload_list[workload_next][15:12]),
                              int'(workload_list[workload_next][11:0]), 1'b0);
        workload_next = (workload_next + 1) % WORKLOAD_PACKETS;
      end else begin
        u_driver.queue_packet(random_channel(feed_channels),
                              feed_min + random_below(feed_max - feed_min + 1), random_below(16) == 0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_metaframes(int count);
    wait_cycles(longint'(count) * mfl_expected * CADENCE_CYCLES / CADENCE_WORDS + 10);
  endtask

  // Returns just after lane 0 sent a synchronization word
  task automatic wait_metaframe_start();
    longint seen = sync_count;
    while (sync_count == seen) @(posedge core_clk);
  endtask

  task automatic wait_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask,
                               longint timeout, string what);
    logic [31:0] data;
    longint      start = cycle;
    forever begin
      u_ahb.read(address, data);
      if (verbose) $display("NOTE cycle %0d: %s, register %03h reads %08h", cycle, what, address, data);
      if ((data & mask) == (value & mask)) return;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value & mask));
        return;
      end
      wait_cycles(150);
    end
  endtask

  function automatic logic [11:0] counter_address(int lane, int counter);
    return LANE_COUNTER + 12'(32 * lane + 4 * counter);
  endfunction

  // Lanes with word skews of up to 40, any phase and any bit offset
  int max_skew = 40;

  task automatic lanes_spread(int reference);
    void'($value$plusargs("max_skew=%d", max_skew));
    for (int lane = 0; lane < LANES; lane++) begin
      int lane_skew = lane == reference ? max_skew : random_below(max_skew * 9 / 10 + 1);
      u_gearbox.configure(lane, lane_skew, random_below(CADENCE_CYCLES), random_below(67));
    end
  endtask

  // Both resets stay asserted together for more than five hclk cycles, as
  // the register crossing needs at power-up
  task automatic release_resets();
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(40);
  endtask

  // Lock of every lane and alignment of the link
  task automatic wait_link(longint timeout);
    wait_register(LANE_LOCK, ALL_LANES, ALL_LANES, timeout, "metaframe lock");
    wait_register(STATUS, 32'h1, 32'h1, timeout, "link alignment");
  endtask

  // The checker accepts the old or the new length until the first word that
  // starts at entry 0 after the write
  task automatic write_cal_len(int value);
    cal_len_changed = 1'b1;
    u_ahb.write(CAL_LEN, value);
    cal_len_expected = 16 * (value + 1);
    wait_cycles(64);
    cal_len_changed = 1'b0;
  endtask

  task automatic set_mfl(int mfl);
    mfl_free = 1'b1;
    u_ahb.write(MF_LEN, mfl);
    mfl_expected = mfl;
  endtask

  // Resets, a short metaframe and lock
  task automatic bring_up(int mfl);
    release_resets();
    if (mfl != 2048) set_mfl(mfl);
    wait_link(100_000);
    wait_metaframes(2);
    mfl_free = 1'b0;
  endtask

  // Packets sent while the receiver was not aligned, which never arrive
  int unreceived [CHANNELS] = '{default: 0};

  task automatic drain(longint timeout);
    longint start = cycle;
    logic    done;
    feed_mode = FEED_OFF;
    do begin
      wait_cycles(50);
      done = u_driver.queued_total() == 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (u_scoreboard.packets[c] + unreceived[c] != u_driver.sent[c] || u_stream.packets[c] != u_driver.sent[c]) begin
          done = 1'b0;
        end
      end
    end while (!done && cycle - start < timeout);
    for (int c = 0; c < CHANNELS; c++) begin
      if (u_driver.queued(c) != 0 || u_scoreboard.packets[c] + unreceived[c] != u_driver.sent[c] ||
          u_stream.packets[c] != u_driver.sent[c]) begin
        fail($sformatf("channel %0d: %0d packets sent, %0d on the lanes, %0d received, %0d lost before alignment, %0d still queued",
                       c, u_driver.sent[c], u_stream.packets[c], u_scoreboard.packets[c], unreceived[c],
                       u_driver.queued(c)));
      end
    end
  endtask

  function automatic int sent_total();
    int total = 0;
    for (int c = 0; c < CHANNELS; c++) total += u_driver.sent[c];
    return total;
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload: sustained traffic on every channel and lane
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    longint window_start;
    longint window_bytes;
    longint window_cycles = WORKLOAD_MFL * CADENCE_CYCLES / CADENCE_WORDS;
    longint window_words [4];
    real    payload_mbps;

    watchdog_cycles = 150_000;
    $readmemh("tests/cases/workload_packets.hex", workload_list);
    if ($isunknown(workload_list[0]) || workload_list[0] == '0) begin
      fail("tests/cases/workload_packets.hex is missing or empty");
      return;
    end

    // Word skews are left to the other runs, which lock at a short metaframe
    for (int lane = 0; lane < LANES; lane++) u_gearbox.configure(lane, 0, random_below(CADENCE_CYCLES), random_below(67));
    bring_up(WORKLOAD_MFL);

    feed_limit = 128;
    feed_mode  = FEED_WORKLOAD;
    wait_cycles(2000);

    // Steady window of one metaframe
    window_start = cycle;
    window_bytes = u_scoreboard.payload_bytes;
    window_words = {u_stream.stream_words, u_stream.data_words, u_stream.burst_controls, u_stream.idle_controls};
    wait_cycles(window_cycles);
    window_bytes = u_scoreboard.payload_bytes - window_bytes;
    payload_mbps = real'(window_bytes) * 8.0 * 1000.0 / real'(cycle - window_start);
    $display("NOTE transmitted in the window: %0d stream words, %0d data, %0d burst and %0d idle control words",
             u_stream.stream_words - window_words[0], u_stream.data_words - window_words[1],
             u_stream.burst_controls - window_words[2], u_stream.idle_controls - window_words[3]);

    drain(20_000);
    $display("FIGURE lanes %0d", $countones(active_mask));
    $display("FIGURE payload_mbps %0.1f", payload_mbps);
  endtask

  // ---------------------------------------------------------------------------
  // latency: one packet at a time, every cadence phase, all lanes then one
  // ---------------------------------------------------------------------------

  localparam int SWEEP_PACKETS      = CADENCE_CYCLES;
  localparam int SWEEP_STEP         = CADENCE_CYCLES + 1;
  localparam int SWITCH_OFFERS_FROM = SHORT_MFL * CADENCE_CYCLES / CADENCE_WORDS - 120;

  logic [SHORT_MFL-1:0]      positions_seen;
  logic [SHORT_MFL-1:0]      sweep_positions [3];
  logic [CADENCE_CYCLES-1:0] phases_seen;
  longint                    last_sync_cycle = 0;

  always @(posedge core_clk) if (word_valid[0] && word_kind[0] == KIND_SYNC) last_sync_cycle <= word_cycle;

  // Offers every 135 cycles step through all 134 phases of the cadence and,
  // against the 686-cycle metaframe, through its word positions. Packets of
  // more than two beats are left out, because their later beats wait for
  // the earlier ones and so are not free of contention.
  task automatic latency_sweep(input int sweep, input int max_length, output int beats);
    beats = 0;
    sweep_positions[sweep] = '0;
    for (int k = 0; k < SWEEP_PACKETS; k++) begin
      longint start  = cycle;
      int     length = k % 2 ? 33 + random_below(max_length - 32) : 8 + random_below(25);
      int     slot   = int'((cycle - last_sync_cycle) * CADENCE_WORDS / CADENCE_CYCLES);
      u_driver.queue_packet(k % CHANNELS, length, 1'b0);
      beats += (length + 31) / 32;
      phases_seen[cycle % CADENCE_CYCLES] = 1'b1;
      if (slot < SHORT_MFL) positions_seen[slot] = 1'b1;
      if (slot < SHORT_MFL) sweep_positions[sweep][slot] = 1'b1;
      wait_cycles(SWEEP_STEP - (cycle - start));
    end
  endtask

  // Single beats at the positions around the metaframe boundary that a
  // sweep left out, one in each metaframe
  task automatic boundary_offers(input int sweep, inout int beats);
    for (int position = SHORT_MFL - 3; position <= SHORT_MFL + 3; position++) begin
      int slot;
      if (sweep_positions[sweep][position % SHORT_MFL]) continue;
      do begin
        wait_cycles(1);
        slot = int'((cycle - last_sync_cycle) * CADENCE_WORDS / CADENCE_CYCLES);
      end while (slot != position % SHORT_MFL);
      u_driver.queue_packet(position % CHANNELS, 8 + random_below(25), 1'b0);
      beats++;
      sweep_positions[sweep][slot] = 1'b1;
      wait_cycles(60);
    end
  endtask

  task automatic run_latency();
    int beats_wide;
    int beats_five;
    int beats_narrow;
    int rx_latency = -1;
    int spread     = 0;

    watchdog_cycles = 120_000;
    lanes_spread(7);
    bring_up(SHORT_MFL);

    latency_clear();
    positions_seen = '0;
    phases_seen    = '0;
    measure_tx     = 1'b1;
    measure_rx     = 1'b1;
    latency_sweep(0, 64, beats_wide);
    boundary_offers(0, beats_wide);

    // Five scattered lanes, so that every row ends in a group of a single
    // position. The beats of a packet are 20 cycles apart, which is more than
    // a beat and its control word take on five lanes.
    u_ahb.write(LANE_MASK, FIVE_LANES);
    wait_register(TX_MASK, FIVE_LANES, '1, 20_000, "transmit mask of five lanes");
    wait_register(RX_MASK, FIVE_LANES, '1, 20_000, "receive mask of five lanes");
    u_driver.beat_gap = 20;
    latency_sweep(1, 64, beats_five);

    // One lane. A beat of four words and its control word leave within 37
    // cycles of being taken, so beats 40 cycles apart never wait for each
    // other, and two of them fit between offers.
    u_ahb.write(LANE_MASK, 32'h1);
    wait_register(TX_MASK, 32'h1, '1, 20_000, "transmit mask 0x0001");
    wait_register(RX_MASK, 32'h1, '1, 20_000, "receive mask 0x0001");
    u_driver.beat_gap = 40;
    latency_sweep(2, 64, beats_narrow);
    boundary_offers(2, beats_narrow);
    drain(10_000);

    // Single beats every 40 cycles across the boundary at which one lane
    // becomes all lanes, from a different start in each trial
    for (int trial = 0; trial < 4; trial++) begin
      longint start;
      wait_metaframe_start();
      start = cycle;
      u_ahb.write(LANE_MASK, ALL_LANES);
      wait_cycles(start + SWITCH_OFFERS_FROM + 10 * trial - cycle);
      for (int offer = 0; offer < 6; offer++) begin
        u_driver.queue_packet(offer % CHANNELS, 8 + random_below(25), 1'b0);
        beats_narrow++;
        wait_cycles(40);
      end
      wait_register(TX_MASK, ALL_LANES, '1, 20_000, "transmit mask, all lanes after one");
      u_ahb.write(LANE_MASK, 32'h1);
      wait_register(TX_MASK, 32'h1, '1, 20_000, "transmit mask 0x0001 again");
      wait_register(RX_MASK, 32'h1, '1, 20_000, "receive mask 0x0001 again");
    end
    drain(10_000);

    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_count[lane] > 0) begin
        if (rx_max[lane] > rx_latency) rx_latency = rx_max[lane];
        if (rx_max[lane] - rx_min[lane] > spread) spread = rx_max[lane] - rx_min[lane];
        $display("NOTE lane %0d receive latency %0d to %0d over %0d words", lane, rx_min[lane], rx_max[lane], rx_count[lane]);
        if (rx_min[lane] != design_latency(lane) || rx_max[lane] != design_latency(lane)) begin
          fail($sformatf("lane %0d receive latency %0d to %0d, design value %0d",
                         lane, rx_min[lane], rx_max[lane], design_latency(lane)));
        end
      end else if (lane == 0) begin
        fail("no receive latency measured on lane 0");
      end
    end
    $display("NOTE offers covered %0d of %0d cadence phases and %0d of %0d metaframe positions",
             $countones(phases_seen), CADENCE_CYCLES, $countones(positions_seen), SHORT_MFL);

    // Finding 1: offers at every word position from the last two payload
    // positions of a metaframe to the first of the next, with all lanes and
    // with lane 0 alone
    foreach (sweep_positions[sweep]) begin
      string missed = "";
      for (int position = SHORT_MFL - 3; position <= SHORT_MFL + 3; position++) begin
        if (!sweep_positions[sweep][position % SHORT_MFL]) missed = {missed, $sformatf(" %0d", position % SHORT_MFL)};
      end
      $display("NOTE sweep %0d offered at %0d of %0d metaframe positions", sweep,
               $countones(sweep_positions[sweep]), SHORT_MFL);
      if (sweep != 1 && missed != "") fail($sformatf("sweep %0d made no offer at positions%s", sweep, missed));
    end
    if (tx_measured != beats_wide + beats_five + beats_narrow) begin
      fail($sformatf("%0d beats sent, %0d found on the lanes", beats_wide + beats_five + beats_narrow, tx_measured));
    end
    if (rx_measured == 0) fail("no receive latency measured");
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    $display("FIGURE rx_latency_cycles %0d", rx_latency);
    $display("FIGURE rx_latency_spread_cycles %0d", spread);
    if (tx_latency_max > 13) fail($sformatf("transmit latency %0d exceeds 13 cycles", tx_latency_max));
    if (rx_latency > 15)     fail($sformatf("receive latency %0d exceeds 15 cycles", rx_latency));
    if (spread != 0)         fail($sformatf("receive latency varies by %0d cycles", spread));
  endtask

  // ---------------------------------------------------------------------------
  // mask_switch: lanes disabled and enabled again under traffic
  // ---------------------------------------------------------------------------

  int base_min [LANES];
  int base_max [LANES];

  // Each lane keeps the receive latency it had before the first switch
  task automatic compare_latency(string phase);
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_count[lane] > 0 && (rx_min[lane] != base_min[lane] || rx_max[lane] != base_max[lane] ||
                                 rx_min[lane] != rx_max[lane])) begin
        fail($sformatf("%s: lane %0d receive latency %0d to %0d, before the switch %0d to %0d",
                       phase, lane, rx_min[lane], rx_max[lane], base_min[lane], base_max[lane]));
      end
    end
    latency_clear();
  endtask

  task automatic switch_mask(logic [31:0] mask, string phase);
    wait_metaframe_start();
    u_ahb.write(LANE_MASK, 32'(mask));
    u_ahb.expect_value(STATUS, 32'h2, 32'h2);
    wait_register(TX_MASK, 32'(mask), '1, 20_000, phase);
    if (active_mask != LANES'(mask)) fail($sformatf("%s: lanes striped by mask %h, TX_MASK reads %h", phase, active_mask, mask));
    wait_register(RX_MASK, 32'(mask), '1, 20_000, phase);
    wait_metaframes(1);
    u_ahb.expect_value(STATUS, 32'h1, 32'h3);
    wait_metaframes(1);
    compare_latency(phase);
  endtask

  // Start of a write's address phase before the diagnostic slot, in cycles
  localparam int SLOT_OFFSETS [4] = '{44, 36, 28, 20};

  task automatic run_mask_switch();
    int scrambled_lane = LANES - 3;

    watchdog_cycles = 150_000;
    lanes_spread(5);
    bring_up(SHORT_MFL);
    u_ahb.write(COUNTER_CLEAR, 32'h1);

    feed_mode  = FEED_RANDOM;
    feed_limit = 12;
    wait_metaframes(1);
    latency_clear();
    measure_rx = 1'b1;
    wait_metaframes(2);
    for (int lane = 0; lane < LANES; lane++) begin
      base_min[lane] = rx_min[lane];
      base_max[lane] = rx_max[lane];
      if (rx_count[lane] == 0) fail($sformatf("no receive latency measured on lane %0d", lane));
    end
    latency_clear();

    // Lane 2, below the reference lane 5, off and on again. It stays in the
    // alignment set, so enabling it keeps the alignment.
    switch_mask(ALL_LANES & ~32'h4, "lane 2 disabled");
    u_ahb.expect_value(ALIGN_SET, ALL_LANES);
    switch_mask(ALL_LANES, "lane 2 enabled again");

    // One lane of every quad off, the reference lane among them. Then the
    // last quad goes off while the others come back, and on again. Every
    // lane stays in the alignment set.
    switch_mask(ALL_LANES & ~DIAGONAL_LANES, "one lane of every quad disabled");
    u_ahb.expect_value(ALIGN_SET, ALL_LANES);
    switch_mask(ALL_LANES & ~LAST_QUAD, "last quad disabled, the others whole");
    u_ahb.expect_value(ALIGN_SET, ALL_LANES);
    switch_mask(ALL_LANES, "last quad enabled again");

    // Two writes before one diagnostic slot: the second wins
    wait_metaframe_start();
    forbidden_mask = LANES'(LOWER_HALF);
    u_ahb.write(LANE_MASK, LOWER_HALF);
    u_ahb.write(LANE_MASK, ALL_LANES & ~LOWER_HALF);
    wait_register(TX_MASK, ALL_LANES & ~LOWER_HALF, '1, 20_000, "second of two writes");
    wait_register(RX_MASK, ALL_LANES & ~LOWER_HALF, '1, 20_000, "second of two writes");
    wait_metaframes(2);
    forbidden_mask = '0;
    u_ahb.expect_value(LANE_MASK, ALL_LANES & ~LOWER_HALF);
    compare_latency("two writes");
    switch_mask(ALL_LANES, "all lanes after two writes");

    // A mask of zero is ignored
    u_ahb.write(LANE_MASK, 32'h0);
    u_ahb.expect_value(LANE_MASK, ALL_LANES);
    u_ahb.expect_value(STATUS, 32'h4, 32'h4);
    u_ahb.write(STATUS, 32'h0);
    u_ahb.expect_value(STATUS, 32'h4, 32'h4);
    u_ahb.write(STATUS, 32'h4);
    u_ahb.expect_value(STATUS, 32'h0, 32'h4);
    wait_metaframes(2);
    u_ahb.expect_value(TX_MASK, ALL_LANES);

    // Lane 1 added while the announcing diagnostic word of lane 0 is corrupted
    switch_mask(32'h1, "lane 0 alone");

    // Scrambler state word of a disabled lane corrupted. The lane loads the
    // wrong state, so the correct word of the next metaframe mismatches too.
    begin
      int done = u_gearbox.scram_done[scrambled_lane];
      u_gearbox.flip_scram(scrambled_lane, 10);
      while (u_gearbox.scram_done[scrambled_lane] == done) wait_cycles(50);
      wait_metaframes(2);
    end
    wait_metaframe_start();
    u_ahb.write(LANE_MASK, 32'h3);
    u_gearbox.flip_diag(0, 9);
    wait_register(TX_MASK, 32'h3, '1, 20_000, "lanes 0 and 1");
    wait_register(RX_MASK, 32'h3, '1, 20_000, "lanes 0 and 1, lane 0 diagnostic word corrupted");
    if (u_gearbox.diag_done[0] != 1) fail("the diagnostic word of lane 0 was not corrupted");
    wait_metaframes(2);
    compare_latency("lanes 0 and 1");
    switch_mask(ALL_LANES, "all lanes at the end");

    // Finding 14: writes whose core edge falls around the last payload slot
    // of a metaframe, lane 2 off and on again. Every lane must announce the
    // same mask, which every run checks at every diagnostic slot. The sweep
    // must cross the edge that loads the announced mask: some writes are
    // announced in their own metaframe and some in the next.
    begin
      int own  = 0;
      int next = 0;
      foreach (SLOT_OFFSETS[trial]) begin
        logic [LANES-1:0] mask = LANES'(trial % 2 ? ALL_LANES : ALL_LANES & ~32'h4);
        longint           metaframe;
        longint           diagnostic;
        wait_metaframe_start();
        metaframe  = sync_count;
        diagnostic = last_sync_cycle + (SHORT_MFL - 1) * CADENCE_CYCLES / CADENCE_WORDS;
        wait_cycles(diagnostic - SLOT_OFFSETS[trial] - cycle);
        u_ahb.write(LANE_MASK, 32'(mask));
        while (!announced_in.exists(metaframe + 1)) wait_cycles(50);
        if (announced_in[metaframe] == mask) own++;
        else if (announced_in[metaframe + 1] == mask) next++;
        else fail($sformatf("mask %h written before diagnostic slot of metaframe %0d is not announced", mask, metaframe));
        if (verbose) $display("NOTE mask write %0d cycles before the diagnostic slot announced in metaframe %s",
                              SLOT_OFFSETS[trial], announced_in[metaframe] == mask ? "of the write" : "after");
        wait_register(RX_MASK, 32'(mask), '1, 20_000, "mask written at the last payload slot");
      end
      $display("NOTE %0d mask writes at the last payload slot announced at once, %0d one metaframe later", own, next);
      if (own == 0 || next == 0) fail("the mask writes did not cross the edge that loads the announced mask");
    end

    drain(20_000);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter <= COUNTER_METAFRAME; counter++) begin
        if (lane == scrambled_lane && counter == COUNTER_SCRAMBLER) begin
          u_ahb.expect_value(counter_address(lane, counter), 2);
        end else if (lane != scrambled_lane || counter == COUNTER_HEADER || counter == COUNTER_WORD_LOCK) begin
          u_ahb.expect_value(counter_address(lane, counter), lane == 0 && counter == COUNTER_CRC32 ? 1 : 0);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // errors: CRC24, CRC32, sync headers, word lock, and the counters
  // ---------------------------------------------------------------------------

  int expected_count [LANES][5];

  task automatic check_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter <= COUNTER_METAFRAME; counter++) begin
        if (expected_count[lane][counter] >= 0) begin
          u_ahb.expect_value(counter_address(lane, counter), expected_count[lane][counter]);
        end
      end
    end
  endtask

  // Four synchronization words missing in a row end metaframe lock at the
  // fourth, and the lane locks again at the fourth good one after the last
  // missing word. The lock bits are polled without pause, so each read lands
  // well within one metaframe of the word that changed one.
  task automatic sync_relock(int lanes [$], int words, logic [31:0] pattern);
    logic [31:0] data;
    int          broken_before [LANES];
    int          state         [LANES];
    logic        busy;
    longint      start = cycle;

    foreach (lanes[i]) begin
      broken_before[lanes[i]] = u_gearbox.broken_syncs_seen[lanes[i]];
      state[lanes[i]]         = 0;
      u_gearbox.break_syncs(lanes[i], words, pattern);
    end
    do begin
      u_ahb.read(LANE_LOCK, data);
      busy = 1'b0;
      foreach (lanes[i]) begin
        int lane = lanes[i];
        if (state[lane] == 0 && !data[lane]) begin
          if (u_gearbox.broken_syncs_seen[lane] - broken_before[lane] != 4) begin
            fail($sformatf("lane %0d lost metaframe lock after %0d missing synchronization words, expected 4",
                           lane, u_gearbox.broken_syncs_seen[lane] - broken_before[lane]));
          end
          state[lane] = 1;
        end else if (state[lane] == 1 && data[lane]) begin
          if (u_gearbox.syncs_seen[lane] - u_gearbox.last_broken_sync[lane] != 4) begin
            fail($sformatf("lane %0d locked again at synchronization word %0d after the missing ones, expected 4",
                           lane, u_gearbox.syncs_seen[lane] - u_gearbox.last_broken_sync[lane]));
          end
          state[lane] = 2;
        end
        if (state[lane] < 2) busy = 1'b1;
      end
    end while (busy && cycle - start < (words + 8) * mfl_expected * CADENCE_CYCLES / CADENCE_WORDS);
    foreach (lanes[i]) begin
      if (state[lanes[i]] < 2) begin
        fail($sformatf("lane %0d: metaframe lock %s", lanes[i], state[lanes[i]] == 0 ? "not lost" : "not regained"));
      end
    end
  endtask

  task automatic run_errors();
    int flip_lanes   [3] = '{1, 6, LANES - 2};
    int sync_lanes   [3] = '{0, 7, LANES - 2};
    int spread_lanes [3] = '{1, 7, LANES - 2};
    int unlock_lanes [4] = '{0, 2, 8, LANES - 1};
    int relock_lanes [$];
    int skip_lanes   [$];
    int damaged_before;

    watchdog_cycles = 150_000;
    for (int quad = 0; quad < QUADS; quad++) begin
      relock_lanes.push_back(quad * LANES_PER_QUAD + (quad + 3) % LANES_PER_QUAD);
      skip_lanes.push_back(quad * LANES_PER_QUAD + quad % LANES_PER_QUAD);
    end
    lanes_spread(9);
    bring_up(SHORT_MFL);
    u_ahb.write(COUNTER_CLEAR, 32'h1);
    for (int lane = 0; lane < LANES; lane++) for (int k = 0; k < 5; k++) expected_count[lane][k] = 0;

    // One bit of a data word flipped on the line; its lane also fails CRC32
    damaged_before = u_scoreboard.bad_packets;
    foreach (flip_lanes[i]) begin
      int lane = flip_lanes[i];
      int done = u_gearbox.flips_done[lane];
      u_gearbox.flip_data(lane, 3 + lane);
      while (u_gearbox.flips_done[lane] == done) begin
        u_driver.queue_packet(random_below(CHANNELS), 64, 1'b0);
        wait_cycles(300);
      end
      expected_count[lane][COUNTER_CRC32]++;
      drain(5_000);
    end
    wait_metaframes(1);
    if (u_scoreboard.bad_packets - damaged_before != 3) begin
      fail($sformatf("%0d packets delivered with a damaged word, 3 injected", u_scoreboard.bad_packets - damaged_before));
    end
    u_ahb.expect_value(CRC24_ERRORS, 32'd3);

    // A data word with header 00 reads as a control word. Words of channel 4
    // begin with 1000000, so it reads as an idle control word without EOP
    // and fails CRC24, as does the next control word, whose CRC24 covers it.
    damaged_before = u_scoreboard.bad_packets;
    begin
      int          lane = 5;
      int          done = u_gearbox.data_done[lane];
      logic [63:0] word;
      u_gearbox.break_data_header(lane);
      while (u_gearbox.data_done[lane] == done) begin
        u_driver.queue_packet(4, 64, 1'b0);
        for (int i = 0; i < 300 && u_gearbox.data_done[lane] == done; i++) wait_cycles(1);
      end
      word = u_gearbox.data_damaged[lane];
      if (word[63:57] != 7'b100_0000) fail($sformatf("damaged data word %h does not read as an idle control word", word));
      u_scoreboard.expect_missing(word);
      expected_count[lane][COUNTER_HEADER]++;
      drain(5_000);
    end
    wait_metaframes(1);
    if (u_scoreboard.bad_packets - damaged_before != 1) begin
      fail("the packet whose data word lost its header did not end with us_rx_err");
    end
    u_ahb.expect_value(CRC24_ERRORS, 32'd5);

    // Finding P1: the same on a word of channel 2 whose bits 63:62 are 11
    // and bits 34:32 are 5, which with its fields would open a burst of
    // channel 5 and move the rest of the packet there. The bits are set on
    // the line, so the lane also counts a CRC32 error.
    damaged_before = u_scoreboard.bad_packets;
    begin
      int          lane     = 5;
      int          done     = u_gearbox.data_done[lane];
      int          before_5 = u_scoreboard.packets[5];
      logic [63:0] word;
      u_gearbox.break_data_header(lane, 64'hC000_0007_0000_0000, 64'hC000_0005_0000_0000);
      while (u_gearbox.data_done[lane] == done) begin
        u_driver.queue_packet(2, 64, 1'b0);
        for (int i = 0; i < 300 && u_gearbox.data_done[lane] == done; i++) wait_cycles(1);
      end
      word = u_gearbox.data_damaged[lane];
      if (word_channel(word) != 2) fail($sformatf("damaged data word %h is not of channel 2", word));
      u_scoreboard.expect_missing(word);
      expected_count[lane][COUNTER_HEADER]++;
      expected_count[lane][COUNTER_CRC32]++;
      drain(5_000);
      if (u_scoreboard.packets[5] != before_5) fail("a packet was delivered on channel 5 after the damaged word");
    end
    wait_metaframes(1);
    if (u_scoreboard.bad_packets - damaged_before != 1) begin
      fail("the packet of channel 2 whose data word lost its header did not end with us_rx_err");
    end
    u_ahb.expect_value(CRC24_ERRORS, 32'd7);

    // Scrambler state word with a wrong type: a metaframe error, and a CRC32
    // error because the type bits are covered
    begin
      int done = u_gearbox.scram_done[4];
      u_gearbox.flip_scram(4, 60);
      while (u_gearbox.scram_done[4] == done) wait_cycles(50);
      expected_count[4][COUNTER_METAFRAME]++;
      expected_count[4][COUNTER_CRC32]++;
    end

    // Skip words with a wrong type on a lane of every place in a quad: a
    // metaframe error, and a CRC32 error because the word is covered
    foreach (skip_lanes[i]) begin
      u_gearbox.flip_skip(skip_lanes[i], 60);
      expected_count[skip_lanes[i]][COUNTER_METAFRAME]++;
      expected_count[skip_lanes[i]][COUNTER_CRC32]++;
    end
    foreach (skip_lanes[i]) while (u_gearbox.skip_done[skip_lanes[i]] == 0) wait_cycles(50);

    // Diagnostic words
    for (int i = 0; i < 3; i++) begin
      int lane = i < 2 ? 3 : LANES - 1;
      int done = u_gearbox.diag_done[lane];
      u_gearbox.flip_diag(lane, i < 2 ? 7 : 0);
      while (u_gearbox.diag_done[lane] == done) wait_cycles(50);
      expected_count[lane][COUNTER_CRC32]++;
    end
    wait_metaframes(1);

    // One missing synchronization word: a metaframe error, and a CRC32
    // error because the word is covered
    foreach (sync_lanes[i]) begin
      u_gearbox.break_syncs(sync_lanes[i], 1);
      expected_count[sync_lanes[i]][COUNTER_METAFRAME]++;
      expected_count[sync_lanes[i]][COUNTER_CRC32]++;
    end
    foreach (sync_lanes[i]) while (u_gearbox.syncs_done[sync_lanes[i]] == 0) wait_cycles(50);
    wait_metaframes(2);
    u_ahb.expect_value(LANE_LOCK, ALL_LANES);
    u_ahb.expect_value(STATUS, 32'h1, 32'h1);

    // Four in a row on lane 3 and on a lane of every other place in a quad,
    // then one more after the first good one, which restarts the search for
    // metaframe lock. The first three metaframes still end with a checked
    // diagnostic word.
    sync_relock(relock_lanes, 6, 32'b10_1111);
    foreach (relock_lanes[i]) begin
      expected_count[relock_lanes[i]][COUNTER_METAFRAME] += 4;
      expected_count[relock_lanes[i]][COUNTER_CRC32]     += 3;
    end
    wait_link(60_000);
    wait_metaframes(1);

    // Fifteen bad sync headers within 60 words are too few to lose word lock
    foreach (spread_lanes[i]) u_gearbox.break_headers(spread_lanes[i], 15, 4);
    foreach (spread_lanes[i]) begin
      while (u_gearbox.headers_done[spread_lanes[i]] < 15) wait_cycles(50);
      expected_count[spread_lanes[i]][COUNTER_HEADER] += 15;
    end
    wait_metaframes(1);
    u_ahb.expect_value(CRC24_ERRORS, 32'd7);
    u_ahb.expect_value(LANE_LOCK, ALL_LANES);
    check_counters();

    // Word lock loss. A bad header at every second word puts at least 16 in
    // one window of 64 wherever the windows start; twenty in a row on the
    // last lane. Each lane slips and locks again.
    foreach (unlock_lanes[i]) begin
      int lane = unlock_lanes[i];
      if (lane == LANES - 1) u_gearbox.break_headers(lane, 20, 1);
      else                   u_gearbox.break_headers(lane, 32, 2);
      for (int k = 0; k < 5; k++) expected_count[lane][k] = -1;
      expected_count[lane][COUNTER_WORD_LOCK] = 1;
    end
    foreach (unlock_lanes[i]) while (u_gearbox.header_faults[unlock_lanes[i]] > 0) wait_cycles(50);
    mfl_free = 1'b1;
    wait_cycles(200);
    wait_link(60_000);
    wait_metaframes(2);
    mfl_free = 1'b0;

    // Traffic after relock
    feed_mode  = FEED_RANDOM;
    feed_limit = 16;
    wait_metaframes(2);
    drain(20_000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // reset_core: core reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  localparam int LOCKED_LANE = 0;

  // The beat taken at the first edge after core_rst_n asserts is lost
  // (finding S6): its first word must never reach the lanes
  logic [63:0] lost_beat     = '0;
  logic        lost_beat_set = 1'b0;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lost_beat_set && word_valid[lane] && word_kind[lane] == KIND_PAYLOAD && word_header[lane] == HEADER_DATA &&
          word_clear[lane] == lost_beat) begin
        fail($sformatf("lane %0d sent the beat taken as core_rst_n asserted", lane));
      end
    end
  end

  function automatic logic gearbox_busy();
    for (int lane = 0; lane < LANES; lane++) if (u_gearbox.running[lane]) return 1'b1;
    return 1'b0;
  endfunction

  // Core reset pulses at the near-core hclk period, which the hclk side
  // always sees
  localparam int      FAST_PULSES      = 12;
  localparam realtime FAST_PULSE_STEP  = 1.7;
  localparam realtime FAST_PULSE_WIDTH = 3.0;

  // Words presented on each receive lane
  int words_in [LANES] = '{default: 0};

  always @(posedge core_clk) for (int lane = 0; lane < LANES; lane++) if (ln_rx_valid[lane]) words_in[lane]++;

  // Returns once every lane has received the given number of words, with
  // the most that any lane received
  task automatic wait_lane_words(int count, output int most);
    int start [LANES];
    int fewest;
    for (int lane = 0; lane < LANES; lane++) start[lane] = words_in[lane];
    do begin
      @(posedge core_clk);
      fewest = 1 << 30;
      most   = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (words_in[lane] - start[lane] < fewest) fewest = words_in[lane] - start[lane];
        if (words_in[lane] - start[lane] > most)   most   = words_in[lane] - start[lane];
      end
    end while (fewest < count);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // A core reset pulse placed a given time after the address phase of a
  // write to MF_LEN. Returns the time from the address phase to the edge
  // that ended the transfer.
  task automatic write_with_pulse(realtime offset, realtime width, output logic error, output realtime ended);
    logic [31:0] data;
    logic        aborted;
    realtime     address_phase;
    fork
      begin
        @(posedge hclk);
        address_phase = $realtime + hclk_ns;
        u_ahb.access(1'b1, MF_LEN, SHORT_MFL, 3'd2, data, error, aborted);
        ended = $realtime - address_phase;
      end
      begin
        @(posedge hclk);
        #(hclk_ns + offset);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic run_reset_core();
    int          most;
    logic [31:0] data;
    logic        error;
    logic        aborted;
    realtime     pulse_offsets [8] = '{4.0, 5.5, 8.0, 12.0, 16.0, 18.0, 20.05, 22.0};
    real         base_hclk = hclk_ns;

    watchdog_cycles = 120_000;
    lanes_spread(3);
    bring_up(SHORT_MFL);
    feed_mode  = FEED_RANDOM;
    feed_limit = 16;
    wait_cycles(1500);

    // Reset between edges, during a read, with beats offered all through it.
    // The cycle also has receive words at the user port, so that every
    // receive output must fall to its reset value.
    fork
      begin
        @(posedge hclk);
        u_ahb.access(1'b0, CAL_LEN, 32'd0, 3'd2, data, error, aborted);
      end
      begin
        @(posedge hclk);
        #(period_ns * 1.3);
        for (int i = 0; i < 16 && !(us_tx_valid && us_tx_ready[us_tx_chan] && us_rx_valid != '0); i++) #(period_ns);
        if (us_tx_valid && us_tx_ready[us_tx_chan]) begin
          lost_beat     = us_tx_data[63:0];
          lost_beat_set = 1'b1;
        end else begin
          fail("no beat offered with us_tx_ready high when core_rst_n was to assert");
        end
        if (us_rx_valid == '0) fail("no receive word at the user port when core_rst_n was to assert");
        u_gearbox.allow_underflow = 1'b1;
        core_rst_n = 1'b0;
        @(posedge core_clk);
        if (!(us_tx_valid && us_tx_ready[us_tx_chan] && us_tx_data[63:0] == lost_beat)) begin
          fail("the beat offered in the cycle in which core_rst_n asserted was not taken");
        end
      end
    join
    if (!error) fail("read in flight when core_rst_n asserted completed with OKAY");
    feed_mode    = FEED_OFF;
    mfl_free     = 1'b1;
    mfl_expected = 2048;
    u_driver.flush();
    for (int c = 0; c < CHANNELS; c++) u_driver.queue_packet(c, 64, 1'b0);
    wait_cycles(20);

    // Register accesses end with ERROR while the core is in reset
    @(posedge hclk);
    u_ahb.access(1'b0, ID, 32'd0, 3'd2, data, error, aborted);
    if (!error) fail("read during core reset completed with OKAY");
    @(posedge hclk);
    u_ahb.access(1'b1, CAL_LEN, 32'd1, 3'd2, data, error, aborted);
    if (!error) fail("write during core reset completed with OKAY");
    wait_cycles(200);

    // Lanes without bit offset and with little skew for the word lock checks
    while (gearbox_busy()) wait_cycles(10);
    for (int lane = 0; lane < LANES; lane++) begin
      u_gearbox.configure(lane, u_gearbox.skew[lane] > 8 ? 8 : u_gearbox.skew[lane], u_gearbox.phase[lane], 0);
    end

    // Release, with a read in the first hclk cycle after it
    @(posedge hclk);
    #0.5;
    core_rst_n = 1'b1;
    u_driver.flush();
    u_ahb.access(1'b0, CAL_LEN, 32'd0, 3'd2, data, error, aborted);
    if (!error) fail("read in the first hclk cycle after core reset completed with OKAY");
    wait_cycles(20);
    u_ahb.expect_value(CAL_LEN, 32'd3);
    u_ahb.expect_value(MF_LEN, 32'd2048);

    // Core reset pulses within one hclk cycle during writes to MF_LEN. The
    // request is issued two hclk edges after the address phase and reaches
    // the core two or three core edges later. The core answers a write at
    // the edge that performs it, and the AHB side ends the transfer two or
    // three hclk edges after it sees the answer, so within four hclk
    // periods. An OKAY answered after the pulse must leave the value
    // written, one answered before it the reset value, because the reset
    // came after the write. An ERROR never writes, and neither does a
    // request that had reached the core before the pulse.
    foreach (pulse_offsets[i]) begin
      realtime ended;
      logic    late;
      logic    early;
      logic    reached;
      write_with_pulse(pulse_offsets[i], 0.6, error, ended);
      wait_cycles(20);
      u_ahb.read(MF_LEN, data);
      if (verbose) begin
        $display("NOTE pulse %0.2f ns after the address phase: %s at %0.2f ns, MF_LEN %0d",
                 pulse_offsets[i], error ? "ERROR" : "OKAY", ended, data);
      end
      late    = ended - 4 * hclk_ns > pulse_offsets[i] + 0.6 + period_ns;
      early   = ended - hclk_ns <= pulse_offsets[i];
      reached = pulse_offsets[i] >= 2 * hclk_ns + 4 * period_ns;
      if (error || early || reached ? data != 2048 : late ? data != SHORT_MFL : data != SHORT_MFL && data != 2048) begin
        fail($sformatf("write of MF_LEN ended %s %0.2f ns after its address phase, core reset pulse at %0.2f ns, reads %0d",
                       error ? "ERROR" : "OKAY", ended, pulse_offsets[i], data));
      end
    end

    // At hclk 1.1 core periods, core reset pulses that the hclk side sees at
    // steps across a write, each followed at once by reads of ID until one
    // ends OKAY. A core that finished the interrupted access after the reset
    // would raise a late acknowledge, which at this period can end such a
    // read with the write's read data.
    set_hclk(NEAR_CORE_PERIODS * period_ns);
    for (int trial = 0; trial < FAST_PULSES; trial++) begin
      realtime offset = FAST_PULSE_STEP * trial;
      int      reads  = 0;
      logic    okay   = 1'b0;
      fork
        begin
          @(posedge hclk);
          u_ahb.access(1'b1, MF_LEN, SHORT_MFL, 3'd2, data, error, aborted);
        end
        begin
          @(posedge hclk);
          #(hclk_ns + offset);
          core_rst_n = 1'b0;
          #(FAST_PULSE_WIDTH);
          core_rst_n = 1'b1;
        end
      join
      while (!okay && reads < 12) begin
        u_ahb.access(1'b0, ID, 32'd0, 3'd2, data, error, aborted);
        reads++;
        okay = !error;
      end
      if (!okay) begin
        fail($sformatf("no read of ID ended OKAY after a core reset at %0.2f ns into a write at hclk %0.2f ns",
                       offset, hclk_ns));
      end else if (data != ID_VALUE) begin
        fail($sformatf("ID reads %08h after a core reset at %0.2f ns into a write at hclk %0.2f ns",
                       data, offset, hclk_ns));
      end
      wait_cycles(20);
    end
    set_hclk(base_hclk);

    // A core reset that the hclk side sees in the cycle after an address
    // phase ends that transfer with ERROR
    fork
      begin
        repeat (2) @(posedge hclk);
        u_ahb.access(1'b1, MF_LEN, SHORT_MFL, 3'd2, data, error, aborted);
      end
      begin
        @(posedge hclk);
        #2.0;
        core_rst_n = 1'b0;
        #2.5;
        core_rst_n = 1'b1;
      end
    join
    if (!error) fail("write whose address phase met the core reset on the hclk side completed with OKAY");

    // Every lane locks again with its word boundary found, which leaves its
    // count of good headers at zero
    wait_lane_words(80, most);

    // A reset, and a second one while every count stands at 36 words or
    // more, short of word lock. The second must clear the counts, so a bad
    // header 45 words after it must slip every lane.
    core_reset_pulse(8);
    wait_lane_words(36, most);
    if (most > 54) fail($sformatf("a lane received %0d words while it hunted, which may have locked it", most));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(3);
    for (int lane = 0; lane < LANES; lane++) begin
      u_gearbox.break_headers(lane, 1, 1, 42);
      slip_count[lane] = 0;
    end
    wait_cycles(5);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    begin
      longint start = cycle;
      logic   waiting;
      do begin
        @(posedge core_clk);
        waiting = 1'b0;
        for (int lane = 0; lane < LANES; lane++) if (u_gearbox.header_faults[lane] > 0 || slip_count[lane] == 0) waiting = 1'b1;
      end while (waiting && cycle - start < 1000);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (slip_count[lane] == 0) fail($sformatf("lane %0d did not slip on a bad header 45 words after a core reset", lane));
    end

    // A third reset, in which lane 0's gearbox takes its word boundary back.
    // A bad header 73 words after it comes after word lock and counts.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(3);
    u_gearbox.configure(LOCKED_LANE, u_gearbox.skew[LOCKED_LANE], u_gearbox.phase[LOCKED_LANE], 0);
    u_gearbox.break_headers(LOCKED_LANE, 1, 1, 70);
    slip_count[LOCKED_LANE] = 0;
    wait_cycles(5);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(20);

    // Relock and traffic
    set_mfl(SHORT_MFL);
    wait_link(60_000);
    wait_metaframes(2);
    mfl_free = 1'b0;
    u_gearbox.allow_underflow = 1'b0;
    if (slip_count[LOCKED_LANE] != 0) begin
      fail($sformatf("lane %0d slipped %0d times after a bad header at word 73 from core reset",
                     LOCKED_LANE, slip_count[LOCKED_LANE]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      u_ahb.expect_value(counter_address(lane, COUNTER_HEADER), lane == LOCKED_LANE ? 1 : 0);
      u_ahb.expect_value(counter_address(lane, COUNTER_WORD_LOCK), 0);
    end
    feed_mode = FEED_RANDOM;
    wait_metaframes(2);
    drain(20_000);
    if (sent_total() == 0) fail("no packet sent after core reset");
  endtask

  // ---------------------------------------------------------------------------
  // reset_fabric: AHB reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic fabric_reset_pulse(int hclk_cycles);
    @(posedge hclk);
    #(hclk_ns * 0.175);
    hresetn = 1'b0;
    repeat (hclk_cycles) @(posedge hclk);
    #(hclk_ns / 8.0);
    hresetn = 1'b1;
  endtask

  task automatic sequence_entry(int index, logic write, logic [11:0] address, logic [31:0] data = '0);
    u_ahb.sequence_write[index]   = write;
    u_ahb.sequence_address[index] = address;
    u_ahb.sequence_wdata[index]   = data;
  endtask

  // A sequence that starts just after hresetn rises has its first address
  // phase at the first hclk edge, while the synchronizer still holds the
  // slave. Every transfer is performed and ends OKAY, the first one with
  // wait states.
  task automatic check_first_transfers(string phase, int count);
    if (u_ahb.sequence_cycles[0] < 2) begin
      fail($sformatf("%s: transfer at the first hclk edge after hresetn ended without a wait state", phase));
    end
    for (int i = 0; i < count; i++) begin
      if (u_ahb.sequence_error[i]) fail($sformatf("%s: transfer %0d after hresetn completed with ERROR", phase, i));
    end
  endtask

  // Lane 0 earliest and the reference lane latest by 60 words, near the skew
  // tolerance, at an MF_LEN that is not a power of two (finding S1). The
  // others lie at random in between. Each lane's gearbox starts once it holds
  // its skew and three words more, so where the transmit cadence stands at
  // that moment moves the skew by up to a word either way. From the
  // netlists' random starts 61 words configured gave 60.1 words in the quad's
  // run and 62 or more in the top's, where the link never aligned, so 60
  // words are configured and at least 59 required.
  localparam int WIDE_MFL     = 192;
  localparam int WIDE_SKEW    = 60;
  localparam int WIDE_LATEST  = 7;
  int            wide_phase_early = 0;
  int            wide_phase_late  = 0;

  task automatic run_reset_fabric();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    longint      widest = 0;

    watchdog_cycles = 100_000;
    void'($value$plusargs("phase_early=%d", wide_phase_early));
    void'($value$plusargs("phase_late=%d", wide_phase_late));
    for (int lane = 0; lane < LANES; lane++) begin
      u_gearbox.configure(lane, 1 + random_below(WIDE_SKEW - 2), random_below(CADENCE_CYCLES), random_below(67));
    end
    u_gearbox.configure(0, 0, wide_phase_early, 0);
    u_gearbox.configure(WIDE_LATEST, WIDE_SKEW, wide_phase_late, 0);
    bring_up(WIDE_MFL);

    // Skew measured over one metaframe of words
    for (int count = int'(u_monitor.count[0]) - WIDE_MFL; count < int'(u_monitor.count[0]) - 80; count++) begin
      longint first = -1;
      longint last  = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        longint edge_in = u_gearbox.rx_edge(lane, count);
        if (edge_in >= 0 && (first < 0 || edge_in < first)) first = edge_in;
        if (edge_in > last) last = edge_in;
      end
      if (first >= 0 && last - first > widest) widest = last - first;
    end
    $display("NOTE lane skew up to %0d cycles (%0.2f words) at MFL %0d", widest, real'(widest) * CADENCE_WORDS / CADENCE_CYCLES, WIDE_MFL);
    if (widest * CADENCE_WORDS < 59 * CADENCE_CYCLES) fail($sformatf("lane skew of %0d cycles is below 59 words", widest));
    feed_mode  = FEED_RANDOM;
    feed_limit = 16;
    wait_cycles(1500);

    // Reset while a write to CAL_LEN waits for its answer. Its request has
    // been issued, so the core performs it.
    cal_len_changed = 1'b1;
    fork
      begin
        @(posedge hclk);
        u_ahb.access(1'b1, CAL_LEN, 32'd2, 3'd2, data, error, aborted);
      end
      begin
        repeat (5) @(posedge hclk);
        #0.7;
        hresetn = 1'b0;
      end
    join
    if (!aborted) fail("the write to CAL_LEN was not in flight when hresetn was asserted");
    repeat (10) @(posedge hclk);

    // Release, then a read, a write and a read from the first edge. The
    // first read comes after the interrupted write in the core.
    #0.5;
    hresetn = 1'b1;
    sequence_entry(0, 1'b0, CAL_LEN);
    sequence_entry(1, 1'b1, CAL_LEN, 32'd1);
    sequence_entry(2, 1'b0, CAL_LEN);
    u_ahb.completion_limit = 20;
    u_ahb.run_sequence(3, aborted);
    u_ahb.completion_limit = 10;
    check_first_transfers("first release", 3);
    if (u_ahb.sequence_rdata[0] != 32'd2 || u_ahb.sequence_rdata[2] != 32'd1) begin
      fail($sformatf("CAL_LEN reads %08h and %08h after hresetn, expected 2 from the interrupted write, then 1",
                     u_ahb.sequence_rdata[0], u_ahb.sequence_rdata[2]));
    end
    cal_len_expected = 32;
    wait_cycles(64);
    cal_len_changed = 1'b0;
    u_ahb.expect_value(CAL_LEN, 32'd1);
    u_ahb.expect_value(MF_LEN, WIDE_MFL);
    u_ahb.expect_value(LANE_MASK, ALL_LANES);
    u_ahb.expect_value(STATUS, 32'h1, 32'h1);

    // Second pulse with nothing in flight: a read of ID, then writes and a
    // read back to back
    cal_len_changed = 1'b1;
    fabric_reset_pulse(5);
    sequence_entry(0, 1'b0, ID);
    sequence_entry(1, 1'b1, CAL_LEN, 32'd2);
    sequence_entry(2, 1'b0, CAL_LEN);
    sequence_entry(3, 1'b1, CAL_LEN, 32'd3);
    u_ahb.completion_limit = 20;
    u_ahb.run_sequence(4, aborted);
    u_ahb.completion_limit = 10;
    check_first_transfers("second release", 4);
    if (u_ahb.sequence_rdata[0] != ID_VALUE || u_ahb.sequence_rdata[2] != 32'd2) begin
      fail($sformatf("ID reads %08h and CAL_LEN %08h after hresetn, expected %08h and 2",
                     u_ahb.sequence_rdata[0], u_ahb.sequence_rdata[2], ID_VALUE));
    end
    cal_len_expected = 64;
    wait_cycles(64);
    cal_len_changed  = 1'b0;
    u_ahb.expect_value(CAL_LEN, 32'd3);

    wait_metaframes(2);
    drain(20_000);
  endtask

  // ---------------------------------------------------------------------------
  // stream_rules: open bursts, joint end and start markers, a late lane
  // ---------------------------------------------------------------------------

  // Offers beats in the given channel order, each held until taken
  task automatic offer_in_order(int channels [$], string what);
    u_driver.order = channels;
    while (u_driver.order.size() > 0 && u_driver.offered_cycles < 2000) wait_cycles(10);
    if (u_driver.order.size() > 0) begin
      fail($sformatf("%s: beat of channel %0d offered for %0d cycles with us_tx_ready %b, %0d beats left",
                     what, u_driver.order[0], u_driver.offered_cycles, us_tx_ready, u_driver.order.size()));
      u_driver.order.delete();
    end
  endtask

  task automatic run_stream_rules();
    int          reference = 5;
    int          absent    = LANES - 1;
    logic [31:0] present   = ALL_LANES & ~(32'd1 << absent);
    int          order [$];
    int          joint_sent;
    int          joint_before;

    watchdog_cycles = 60_000;

    // Lane 5 latest by two words; the last lane's PHY is down and the lane
    // is disabled before lock
    for (int lane = 0; lane < LANES; lane++) begin
      u_gearbox.configure(lane, lane == reference ? 6 : random_below(5), random_below(CADENCE_CYCLES), random_below(67));
    end
    u_gearbox.cut[absent] = 1'b1;
    release_resets();
    set_mfl(SHORT_MFL);
    u_ahb.write(LANE_MASK, present);
    wait_register(LANE_LOCK, present, '1, 100_000, "metaframe lock without the absent lane");
    wait_register(STATUS, 32'h1, 32'h1, 20_000, "link alignment without the absent lane");
    u_ahb.expect_value(RX_MASK, present);
    u_ahb.expect_value(ALIGN_SET, present);
    wait_metaframes(2);
    mfl_free = 1'b0;

    // One beat of channel 0 opens a packet, and its next beat waits behind a
    // packet of 40 beats on channel 1
    u_driver.queue_packet(0, 96, 1'b0);
    u_driver.queue_packet(1, 40 * 32, 1'b0);
    order = {0};
    repeat (40) order.push_back(1);
    order.push_back(0);
    order.push_back(0);
    offer_in_order(order, "channel 0 open, 40 beats of channel 1");
    drain(10_000);

    // Channel 2's packet ends and channel 5's starts in one control word,
    // with an error flag and a partial last word on the packet that ends.
    // Channel 5's beats wait in the buffer while channel 2's seven are sent.
    joint_sent   = u_stream.joint_markers;
    joint_before = u_scoreboard.joint_markers;
    for (int k = 0; k < 4; k++) begin
      u_driver.queue_packet(2, 200 + 3 * k, k % 2 == 1);
      u_driver.queue_packet(5, 64, 1'b0);
      offer_in_order('{2, 2, 2, 2, 2, 2, 2, 5, 5}, "channel 2 then channel 5");
    end
    drain(10_000);
    if (u_scoreboard.joint_markers - joint_before < 4 ||
        u_scoreboard.joint_markers - joint_before != u_stream.joint_markers - joint_sent) begin
      fail($sformatf("%0d markers ended channel 2 and started channel 5, %0d such control words sent, 4 or more expected",
                     u_scoreboard.joint_markers - joint_before, u_stream.joint_markers - joint_sent));
    end

    // The absent lane comes up three words behind the reference lane. It
    // locked after the search, so it stays out of the alignment set, and
    // enabling it must start a new search. Every lane must then deliver its
    // words at its design latency.
    u_gearbox.configure(absent, u_gearbox.skew[reference] + 3, u_gearbox.phase[reference], random_below(67));
    u_gearbox.cut[absent] = 1'b0;
    wait_register(LANE_LOCK, ALL_LANES, '1, 20_000, "metaframe lock of the late lane");
    u_ahb.expect_value(ALIGN_SET, present);
    u_ahb.write(LANE_MASK, ALL_LANES);
    wait_register(STATUS, 32'h0, 32'h1, 20_000, "new search after the late lane was enabled");
    wait_register(STATUS, 32'h1, 32'h1, 20_000, "link alignment with the late lane");
    u_ahb.expect_value(RX_MASK, ALL_LANES);
    u_ahb.expect_value(ALIGN_SET, ALL_LANES);

    latency_clear();
    measure_rx   = 1'b1;
    feed_mode    = FEED_RANDOM;
    feed_limit   = 16;
    joint_sent   = u_stream.joint_markers;
    joint_before = u_scoreboard.joint_markers;
    wait_metaframes(3);
    drain(20_000);
    if (u_scoreboard.joint_markers - joint_before != u_stream.joint_markers - joint_sent) begin
      fail($sformatf("%0d joint end and start markers received, %0d sent",
                     u_scoreboard.joint_markers - joint_before, u_stream.joint_markers - joint_sent));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_count[lane] == 0 || rx_min[lane] != design_latency(lane) || rx_max[lane] != design_latency(lane)) begin
        fail($sformatf("lane %0d receive latency %0d to %0d over %0d words after the late lane was enabled, design value %0d",
                       lane, rx_min[lane], rx_max[lane], rx_count[lane], design_latency(lane)));
      end
    end
    u_ahb.expect_value(CRC24_ERRORS, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // fabric_races: hresetn against writes in flight, first access after it
  // ---------------------------------------------------------------------------

  // The sweep runs at the bench's hclk period, then near the core period and
  // at a slower one. Its times are fractions of the hclk period. Steps of
  // 0.1025 periods (0.41 ns at 4 ns) never land on an edge after the first,
  // and the request of a write to an idle crossing is issued at the third edge
  // after the one before its address phase (12 ns at 4 ns), so a cut after
  // that edge must leave the write performed. The other periods take every
  // other step, to keep the run short.

  localparam int  CUT_TRIALS = 80;
  localparam real CUT_STEP   = 0.1025;
  localparam real RAISE_EDGE = 3.0;

  // hclk periods of the later sweeps, in core periods, and their trials
  localparam real NEAR_CORE_PERIODS = 1.1;
  localparam real SLOW_PERIODS      = 9.3;
  localparam int  NEAR_CORE_TRIALS  = 84;
  localparam int  SLOW_TRIALS       = 40;

  // Near the core period, cuts in the cycle after the raise edge, each with a
  // reset of one edge and a read at the first edge after it. At that period
  // the read can start before the core has taken the interrupted write.
  localparam int  RAISE_TRIALS = 8;
  localparam real RAISE_START  = 3.05;
  localparam real RAISE_STEP   = 0.1125;

  // Transfer limits in hclk cycles: 7 cycles plus 10 core periods, which is
  // the specification's 10 at 4 ns, and twice that for the first transfer
  // after an interrupted access (20 at 4 ns)
  function automatic int transfer_limit();
    return 7 + int'($ceil(10.0 * period_ns / hclk_ns));
  endfunction

  task automatic set_hclk(real period);
    @(posedge hclk);
    hclk_ns = period;
    repeat (2) @(posedge hclk);
    u_ahb.completion_limit = transfer_limit();
  endtask

  // hresetn asserted offset ns after the hclk edge before the address phase
  // of a write, held low for the given number of hclk edges and released
  // just after the last of them
  task automatic cut_write(logic [11:0] address, logic [31:0] value, realtime offset, int hold);
    logic [31:0] data;
    logic        error;
    logic        aborted;
    fork
      begin
        @(posedge hclk);
        u_ahb.access(1'b1, address, value, 3'd2, data, error, aborted);
      end
      begin
        @(posedge hclk);
        #(offset);
        hresetn = 1'b0;
        repeat (hold) @(posedge hclk);
        #(hclk_ns / 8.0);
        hresetn = 1'b1;
      end
    join
  endtask

  // Access whose address phase is sampled at the next hclk edge, which the
  // slave must take up even while its reset synchronizer still holds it
  task automatic first_access(logic write, logic [11:0] address, logic [31:0] value,
                              output logic [31:0] data, input string what);
    logic error;
    logic aborted;
    u_ahb.access(write, address, value, 3'd2, data, error, aborted);
    if (error)                      fail($sformatf("%s: ERROR", what));
    else if (aborted)               fail($sformatf("%s: aborted", what));
    else if (u_ahb.last_cycles < 2) fail($sformatf("%s: OKAY without a wait state", what));
  endtask

  // A write whose request rose before the reset must be performed, before
  // the first access after the reset. Any other write may be lost. Nothing
  // else may change, in particular no register may take a value that was
  // never written. LANE_MASK is read after each write to it. MF_LEN and
  // STATUS are never addressed here and STATUS bit 2 is sticky, so they are
  // read once at the end.
  task automatic cut_sweep(int trials, real step, real start = 0.0, logic after_raise = 1'b0);
    logic [31:0] cal_len = 32'd3;
    logic [31:0] data;

    cal_len_changed = 1'b1;
    for (int trial = 0; trial < trials; trial++) begin
      realtime     offset  = hclk_ns * (start + step * trial);
      logic        to_mask = !after_raise && trial % 2 == 1;
      int          hold    = after_raise ? 1 : 1 + trial % 3;
      logic        read    = after_raise || trial % 4 < 2;
      logic [31:0] value   = cal_len % 3 + 1;
      logic [31:0] fresh   = value % 3 + 1;
      string       what;

      if (to_mask) what = $sformatf("hresetn %0.2f ns into a write of %0h to LANE_MASK", offset, ALL_LANES);
      else         what = $sformatf("hresetn %0.2f ns into a write of %0d to CAL_LEN", offset, value);
      what = $sformatf("%s at hclk %0.2f ns", what, hclk_ns);

      // The acknowledge of the last read falls first, so the crossing is idle
      wait_cycles(4);
      repeat (2) @(posedge hclk);
      cut_write(to_mask ? LANE_MASK : CAL_LEN, to_mask ? ALL_LANES : value, offset, hold);

      // The first access reads, or writes a third value and reads it back
      u_ahb.completion_limit = 2 * transfer_limit();
      if (read) begin
        first_access(1'b0, CAL_LEN, 32'd0, data, {what, ", first read after it"});
        if (data != cal_len && (to_mask || data != value)) begin
          fail($sformatf("%s: CAL_LEN reads %0d, before %0d", what, data, cal_len));
        end else if (!to_mask && offset > RAISE_EDGE * hclk_ns && data != value) begin
          fail($sformatf("%s: CAL_LEN reads %0d, the write was lost although its request had risen", what, data));
        end
        cal_len = data;
      end else begin
        first_access(1'b1, CAL_LEN, fresh, data, {what, ", first write after it"});
        u_ahb.read(CAL_LEN, data);
        if (data != fresh) begin
          fail($sformatf("%s: CAL_LEN reads %0d after the first write after it, of %0d", what, data, fresh));
        end
        cal_len = data;
      end
      u_ahb.completion_limit = transfer_limit();
      if (verbose) $display("NOTE %s: CAL_LEN %0d", what, cal_len);
      if (to_mask) u_ahb.expect_value(LANE_MASK, ALL_LANES);
    end
    u_ahb.expect_value(MF_LEN, SHORT_MFL);
    u_ahb.expect_value(STATUS, 32'h1, 32'h7);
    u_ahb.write(CAL_LEN, 32'd3);
    cal_len_expected = 64;
    wait_cycles(64);
    cal_len_changed = 1'b0;
  endtask

  task automatic run_fabric_races();
    logic [31:0] data;
    real         base_hclk = hclk_ns;

    watchdog_cycles = 120_000;
    lanes_spread(6);
    bring_up(SHORT_MFL);
    feed_mode  = FEED_RANDOM;
    feed_limit = 8;

    // hready comes from the other slaves outside this slave's data phase, so
    // the slave cannot hold off a transfer at the first edges after hresetn
    u_ahb.shared_bus = 1'b1;
    cut_sweep(CUT_TRIALS, CUT_STEP);
    set_hclk(NEAR_CORE_PERIODS * period_ns);
    cut_sweep(NEAR_CORE_TRIALS, 2.0 * CUT_STEP);
    cut_sweep(RAISE_TRIALS, RAISE_STEP, RAISE_START, 1'b1);
    set_hclk(SLOW_PERIODS * period_ns);
    cut_sweep(SLOW_TRIALS, 2.0 * CUT_STEP);
    set_hclk(base_hclk);

    // A transfer at the second edge after the release, and one at the first
    // edge after a long reset
    u_ahb.completion_limit = 2 * transfer_limit();
    fabric_reset_pulse(2);
    @(posedge hclk);
    first_access(1'b0, ID, 32'd0, data, "read of ID at the second hclk edge after hresetn");
    if (data != ID_VALUE) fail($sformatf("ID reads %08h at the second hclk edge after hresetn", data));
    fabric_reset_pulse(8);
    first_access(1'b1, LANE_MASK, 32'h1, data, "write of LANE_MASK at the first hclk edge after hresetn");
    u_ahb.completion_limit = transfer_limit();
    wait_register(TX_MASK, 32'h1, '1, 20_000, "lane 0 alone after hresetn");
    u_ahb.write(LANE_MASK, ALL_LANES);
    wait_register(RX_MASK, ALL_LANES, '1, 20_000, "all lanes again");
    u_ahb.shared_bus = 1'b0;

    wait_metaframes(1);
    drain(20_000);
  endtask

  // ---------------------------------------------------------------------------
  // registers: reset values, read/write, read-only and W1C
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic [11:0] read_only [8] = '{ID, LANE_LOCK, TX_MASK, RX_MASK, FAR_XON, CRC24_ERRORS, ALIGN_SET, LANE_COUNTER};
    logic [11:0] unmapped  [11] = '{12'h034, 12'h0FC, 12'h114, 12'h118, 12'h11C, LANE_COUNTER + 12'(32 * LANES - 4),
                                    LANE_COUNTER + 12'(32 * LANES), LANE_COUNTER + 12'(32 * LANES + 16),
                                    LANE_COUNTER + 12'(32 * 31), 12'h7FC, 12'hFFC};
    logic [31:0] top_lane  = 32'd1 << (LANES - 1);
    logic [31:0] rejected  [6] = '{32'd127, 32'd8193, 32'd0, 32'd4000, 32'd130, 32'd2050};
    logic [31:0] accepted  [4] = '{32'd8192, 32'd4032, 32'd2048, 32'd128};

    watchdog_cycles = 100_000;
    u_gearbox.connected = 1'b0;
    release_resets();

    // Reset values, with the receive lanes silent
    u_ahb.expect_value(ID, ID_VALUE);
    u_ahb.expect_value(LANE_MASK, ALL_LANES);
    u_ahb.expect_value(MF_LEN, 32'd2048);
    u_ahb.expect_value(CAL_LEN, 32'd3);
    u_ahb.expect_value(STATUS, 32'd0);
    u_ahb.expect_value(LANE_LOCK, 32'd0);
    u_ahb.expect_value(TX_MASK, ALL_LANES);
    u_ahb.expect_value(RX_MASK, ALL_LANES);
    u_ahb.expect_value(FAR_XON, 32'hFF);
    u_ahb.expect_value(CRC24_ERRORS, 32'd0);
    u_ahb.expect_value(COUNTER_CLEAR, 32'd0);
    u_ahb.expect_value(ALIGN_SET, 32'd0);
    u_ahb.expect_value(LANE_AHEAD, 32'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter <= COUNTER_METAFRAME; counter++) begin
        u_ahb.expect_value(counter_address(lane, counter), 32'd0);
      end
    end
    foreach (unmapped[i]) u_ahb.expect_value(unmapped[i], 32'd0);

    // MF_LEN, written while the first metaframe is sent: it must end with
    // its own length, and the next one takes the last value written
    mfl_before   = 2048;
    mfl_expected = SHORT_MFL;
    mfl_switch   = 1'b1;
    foreach (rejected[i]) begin
      u_ahb.write(MF_LEN, rejected[i]);
      u_ahb.expect_value(MF_LEN, 32'd2048);
    end
    foreach (accepted[i]) begin
      u_ahb.write(MF_LEN, accepted[i]);
      u_ahb.expect_value(MF_LEN, accepted[i]);
    end
    if (sync_count > 1) fail("the first metaframe ended before the MF_LEN writes");

    // Read/write fields
    u_ahb.write(LANE_MASK, 32'h1234_5A5A);
    u_ahb.expect_value(LANE_MASK, 32'h1234_5A5A & ALL_LANES);
    u_ahb.write(LANE_MASK, top_lane);
    u_ahb.expect_value(LANE_MASK, top_lane);
    u_ahb.write(LANE_MASK, ALL_LANES);
    cal_len_changed = 1'b1;
    for (int value = 0; value < 4; value++) begin
      u_ahb.write(CAL_LEN, value);
      u_ahb.expect_value(CAL_LEN, value);
    end
    u_ahb.write(CAL_LEN, 32'hFFFF_FFFE);
    u_ahb.expect_value(CAL_LEN, 32'd2);
    u_ahb.write(CAL_LEN, 32'd3);
    cal_len_expected = 64;
    wait_cycles(64);
    cal_len_changed = 1'b0;

    // Byte and halfword writes are ignored
    for (int size = 0; size < 2; size++) begin
      @(posedge hclk);
      u_ahb.access(1'b1, LANE_MASK, 32'h0000_0001, 3'(size), data, error, aborted);
      if (error) fail($sformatf("write of size %0d completed with ERROR", size));
      u_ahb.expect_value(LANE_MASK, ALL_LANES);
    end

    // Read-only registers and unmapped addresses ignore writes
    foreach (read_only[i]) begin
      u_ahb.read(read_only[i], data);
      u_ahb.write(read_only[i], ~data);
      u_ahb.expect_value(read_only[i], data);
    end
    foreach (unmapped[i]) begin
      u_ahb.write(unmapped[i], 32'hFFFF_FFFF);
      u_ahb.expect_value(unmapped[i], 32'd0);
    end

    // STATUS: mask_rejected is set by a mask without lanes, whatever the bits
    // above them, and cleared by writing one
    u_ahb.write(LANE_MASK, ~ALL_LANES);
    u_ahb.expect_value(LANE_MASK, ALL_LANES);
    u_ahb.expect_value(STATUS, 32'h4, 32'hFFFF_FFFD);
    u_ahb.write(STATUS, 32'h3);
    u_ahb.expect_value(STATUS, 32'h4, 32'hFFFF_FFFD);
    u_ahb.write(STATUS, 32'h4);
    u_ahb.expect_value(STATUS, 32'h0, 32'hFFFF_FFFD);

    // Live registers with the lanes looped back
    while (sync_count < 3) wait_cycles(100);
    mfl_switch = 1'b0;
    u_gearbox.connected = 1'b1;
    wait_link(60_000);
    wait_metaframes(2);
    u_ahb.expect_value(STATUS, 32'h1);
    u_ahb.expect_value(FAR_XON, 32'hFF);
    u_ahb.expect_value(ALIGN_SET, ALL_LANES);
    u_ahb.write(COUNTER_CLEAR, 32'h0);
    u_ahb.expect_value(counter_address(2, COUNTER_HEADER), 32'd0);
    u_gearbox.break_headers(2, 3, 10);
    while (u_gearbox.headers_done[2] < 3) wait_cycles(50);
    wait_cycles(100);
    u_ahb.expect_value(counter_address(2, COUNTER_HEADER), 32'd3);
    u_ahb.expect_value(CRC24_ERRORS, 32'd0);
    u_ahb.write(COUNTER_CLEAR, 32'h0);
    u_ahb.expect_value(counter_address(2, COUNTER_HEADER), 32'd0);
    u_ahb.expect_value(LANE_LOCK, ALL_LANES);

    // COUNTER_CLEAR while header errors count on lane 2. The core edge of the
    // clear lies somewhere in the access, so the count must be that of the
    // events after some edge within it.
    for (int trial = 0; trial < 6; trial++) begin
      longint clear_start;
      longint clear_end;
      int     low  = 0;
      int     high = 0;
      u_gearbox.header_edges[2].delete();
      u_gearbox.break_headers(2, 8, 5);
      wait_cycles(40 + 23 * trial);
      @(posedge hclk);
      clear_start = cycle;
      u_ahb.access(1'b1, COUNTER_CLEAR, 32'd0, 3'd2, data, error, aborted);
      clear_end = cycle;
      while (u_gearbox.header_faults[2] > 0) wait_cycles(20);
      wait_cycles(100);
      foreach (u_gearbox.header_edges[2][i]) begin
        longint count_edge = u_gearbox.header_edges[2][i] + 2;
        if (count_edge > clear_end) low++;
        if (count_edge >= clear_start) high++;
      end
      u_ahb.read(counter_address(2, COUNTER_HEADER), data);
      if (error || int'(data) < low || int'(data) > high) begin
        fail($sformatf("header errors %0d after COUNTER_CLEAR at cycles %0d to %0d, expected %0d to %0d",
                       data, clear_start, clear_end, low, high));
      end
      if (verbose) $display("NOTE clear race %0d: count %0d, bounds %0d to %0d", trial, data, low, high);
    end
    u_ahb.write(COUNTER_CLEAR, 32'h0);

    // Back-to-back transfers, each read seeing the write before it
    sequence_entry(0, 1'b1, CAL_LEN, 32'd1);
    sequence_entry(1, 1'b0, CAL_LEN);
    sequence_entry(2, 1'b0, ID);
    sequence_entry(3, 1'b1, CAL_LEN, 32'd3);
    sequence_entry(4, 1'b0, CAL_LEN);
    sequence_entry(5, 1'b0, counter_address(2, COUNTER_HEADER));
    cal_len_changed = 1'b1;
    @(posedge hclk);
    u_ahb.run_sequence(6, aborted);
    for (int i = 0; i < 6; i++) if (u_ahb.sequence_error[i]) fail($sformatf("back-to-back transfer %0d completed with ERROR", i));
    if (u_ahb.sequence_rdata[1] != 32'd1 || u_ahb.sequence_rdata[2] != ID_VALUE ||
        u_ahb.sequence_rdata[4] != 32'd3 || u_ahb.sequence_rdata[5] != 32'd0) begin
      fail($sformatf("back-to-back reads %08h %08h %08h %08h", u_ahb.sequence_rdata[1], u_ahb.sequence_rdata[2],
                     u_ahb.sequence_rdata[4], u_ahb.sequence_rdata[5]));
    end
    wait_cycles(64);
    cal_len_changed = 1'b0;
    u_ahb.expect_value(STATUS, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // phase_skew: lanes one cycle apart and sub-word skews, every word checked
  // ---------------------------------------------------------------------------

  task automatic run_phase_skew();
    watchdog_cycles = 100_000;
    for (int lane = 0; lane < 8; lane++) u_gearbox.configure(lane, 0, 30 + lane, random_below(67));
    for (int lane = 8; lane < LANES; lane++) begin
      u_gearbox.configure(lane, (lane - 8) % 3, CADENCE_CYCLES * (lane - 8) / (LANES - 8), random_below(67));
    end
    bring_up(SHORT_MFL);

    latency_clear();
    measure_rx = 1'b1;
    feed_mode  = FEED_RANDOM;
    feed_limit = 32;
    wait_metaframes(6);
    drain(20_000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_count[lane] == 0) fail($sformatf("no word received on lane %0d", lane));
      if (rx_max[lane] != rx_min[lane]) begin
        fail($sformatf("lane %0d receive latency varies from %0d to %0d", lane, rx_min[lane], rx_max[lane]));
      end
    end

    // A lane that never locks holds the link down until the far end
    // disables it. The lanes of a quad lie within 4 words of each other
    // here, so each quad reports once per metaframe, and RX_MASK must keep
    // its value until the diagnostic words of the second metaframe that
    // announces the new mask arrive, at least 686 cycles after the first.
    begin
      int          silent  = 4;
      logic [31:0] without = ALL_LANES & ~(32'd1 << silent);
      longint      announced;
      u_gearbox.break_syncs(silent, 1 << 20);
      wait_register(STATUS, 32'h0, 32'h1, 10_000, "alignment lost with lane 4 unlocked");
      wait_metaframes(1);
      wait_metaframe_start();
      u_ahb.write(LANE_MASK, without);
      do @(posedge core_clk); while (!(word_valid[0] && word_kind[0] == KIND_DIAG));
      announced = cycle;
      wait_cycles(320);
      u_ahb.expect_value(RX_MASK, ALL_LANES);
      wait_cycles(announced + 600 - cycle);
      u_ahb.expect_value(RX_MASK, ALL_LANES);
      wait_register(RX_MASK, without, '1, 5_000, "mask confirmed while not aligned");
      wait_register(STATUS, 32'h1, 32'h1, 20_000, "alignment without lane 4");
      u_gearbox.break_syncs(silent, 0);
      u_ahb.write(LANE_MASK, ALL_LANES);
      wait_register(RX_MASK, ALL_LANES, '1, 20_000, "all lanes after the unlocked lane");
      wait_link(40_000);
    end

    // Traffic after the new alignment, every word checked (finding 18)
    latency_clear();
    feed_mode = FEED_RANDOM;
    wait_metaframes(1);
    drain(20_000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_count[lane] == 0) fail($sformatf("no word received on lane %0d after the new alignment", lane));
      if (rx_max[lane] != rx_min[lane] || rx_min[lane] != design_latency(lane)) begin
        fail($sformatf("lane %0d receive latency %0d to %0d after the new alignment", lane, rx_min[lane], rx_max[lane]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // calendar_xoff: near end's calendar, far end turning a channel off
  // ---------------------------------------------------------------------------

  task automatic set_xoff(logic [7:0] xoff);
    far_xoff      = '0;
    us_fc_xoff    = xoff;
    feed_channels = ~xoff;
    wait_register(FAR_XON, 32'(~xoff), 32'hFF, 20_000, "far end calendar");
    wait_cycles(300);
    far_xoff = xoff;
  endtask

  task automatic run_calendar_xoff();
    logic [7:0]  patterns [4] = '{8'h21, 8'h84, 8'h10, 8'h00};
    int          bursts_before;
    logic [31:0] crc24_before;
    logic [31:0] data;
    int         packets_before [CHANNELS];

    watchdog_cycles = 120_000;
    lanes_spread(0);
    bring_up(SHORT_MFL);
    feed_mode  = FEED_RANDOM;
    feed_limit = 12;

    // Every calendar length, with channels turned off in it
    for (int value = 0; value < 4; value++) begin
      set_xoff(patterns[value]);
      write_cal_len(value);
      wait_metaframes(2);
    end
    set_xoff(8'h00);
    drain(20_000);

    // Channel 3 off on an idle link: its packet waits, channel 5 goes
    set_xoff(8'h08);
    bursts_before = u_stream.bursts[3];
    for (int c = 0; c < CHANNELS; c++) packets_before[c] = u_scoreboard.packets[c];
    u_driver.queue_packet(3, 64, 1'b0);
    u_driver.queue_packet(5, 64, 1'b0);
    wait_cycles(3000);
    if (u_stream.bursts[3] != bursts_before) fail("a burst of channel 3 was sent while the far end had it off");
    if (u_scoreboard.packets[3] != packets_before[3]) fail("a packet of channel 3 arrived while the far end had it off");
    if (u_scoreboard.packets[5] != packets_before[5] + 1) fail("the packet of channel 5 did not arrive");
    set_xoff(8'h00);
    drain(20_000);

    // FAR_XON[2] follows entry 10, the later of the two entries of channel 2,
    // and only in control words that pass CRC24
    change_calendar(16'h0020, 1'b1);
    wait_register(FAR_XON, 32'hFB, 32'hFF, 5_000, "entry 10 off with a good CRC24");
    change_calendar(16'h0000, 1'b1);
    wait_register(FAR_XON, 32'hFF, 32'hFF, 5_000, "calendar restored");
    change_calendar(16'h2000, 1'b1);
    far_xon_steady("entry 2 off with a good CRC24");
    change_calendar(16'h0000, 1'b1);
    wait_register(FAR_XON, 32'hFF, 32'hFF, 5_000, "calendar restored");
    u_ahb.read(CRC24_ERRORS, crc24_before);
    change_calendar(16'h0020, 1'b0);
    far_xon_steady("entry 10 off with a failing CRC24");
    change_calendar(16'h0000, 1'b1);
    u_ahb.read(CRC24_ERRORS, data);
    if (data == crc24_before) fail("control words with a damaged calendar did not count as CRC24 errors");
    wait_register(FAR_XON, 32'hFF, 32'hFF, 5_000, "calendar restored");
  endtask

  task automatic change_calendar(logic [15:0] entries, logic good_crc);
    u_gearbox.calendar_crc = good_crc;
    for (int lane = 0; lane < LANES; lane++) u_gearbox.calendar_flip[lane] = entries;
  endtask

  task automatic far_xon_steady(string what);
    wait_cycles(300);
    for (int i = 0; i < 3; i++) begin
      u_ahb.expect_value(FAR_XON, 32'hFF);
      wait_cycles(150);
    end
    if (verbose) $display("NOTE %s: FAR_XON stayed 0xFF", what);
  endtask

  // ---------------------------------------------------------------------------
  // model_check: reference functions and idle lane words against the model
  // ---------------------------------------------------------------------------

  localparam int VECTOR_LINES = 1024;
  localparam int IDLE_WORDS   = 2100;

  logic [407:0] vectors   [VECTOR_LINES];
  logic [66:0]  idle_first [IDLE_WORDS];
  logic [66:0]  idle_last  [IDLE_WORDS];
  logic         compare_idle = 1'b0;
  int           idle_index   = 0;
  int           idle_errors  = 0;

  // Closed cycles of us_tx_ready on the idle link, from word 10 of lane 0
  // to the end of the comparison, which holds one metaframe boundary
  int closed_cycles = 0;
  int closed_runs   = 0;
  int closed_now    = 0;
  int closed_longest = 0;

  always @(posedge core_clk) begin
    if (compare_idle && core_rst_n && idle_index >= 10 && idle_index < IDLE_WORDS) begin
      if (us_tx_ready != 8'hFF) begin
        if (closed_now == 0) closed_runs++;
        closed_now++;
        closed_cycles++;
        if (closed_now > closed_longest) closed_longest = closed_now;
      end else begin
        closed_now = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (compare_idle && core_rst_n && ln_tx_valid[0] && idle_index < IDLE_WORDS) begin
      for (int i = 0; i < 2; i++) begin
        int          lane;
        logic [66:0] line;
        logic [66:0] model;
        lane  = i == 0 ? 0 : LANES - 1;
        line  = ln_tx_data[67*lane +: 67];
        model = i == 0 ? idle_first[idle_index] : idle_last[idle_index];
        if (line != model) begin
          idle_errors++;
          if (idle_errors <= 5) fail($sformatf("lane %0d word %0d is %017h, model %017h", lane, idle_index, line, model));
        end
      end
      idle_index++;
    end
  end

  task automatic check_vectors();
    int checked [16];
    int total = 0;

    foreach (checked[i]) checked[i] = 0;
    $readmemh("tests/cases/ref_vectors.hex", vectors);
    for (int line = 0; line < VECTOR_LINES; line++) begin
      logic [7:0]  kind = vectors[line][407:400];
      logic [79:0] a    = vectors[line][399:320];
      logic [79:0] b    = vectors[line][319:240];
      logic [79:0] c    = vectors[line][239:160];
      logic [79:0] d    = vectors[line][159:80];
      logic [79:0] e    = vectors[line][79:0];
      logic        good;
      if ($isunknown(kind) || kind == 0 || kind > 11) break;
      case (kind)
        1:  good = scramble(a[57:0], b[63:0]) == {c[63:0], d[57:0]};
        2:  good = crc24_update(a[23:0], b[63:0]) == c[23:0];
        3:  good = crc32_update(a[31:0], b[63:0]) == c[31:0];
        4:  good = encode(int'(signed'(a[31:0])), b[1:0], c[63:0]) == {d[66:0], e[31:0]};
        5:  good = decode(a[66:0]) == {b[1:0], c[63:0]};
        6:  good = control_word(a[5], a[4], a[3:0], int'(b[7:0]), int'(b[15:8]), b[23:16],
                                {5'd0, b[26:24]}, c[23:0]) == d[63:0];
        7:  good = diag_word(a[LANES-1:0], b[1], b[0], c[31:0]) == d[63:0];
        8:  good = data_word(a[2:0], a[23:8], a[32:24], a[51:40], a[56]) == d[63:0];
        9:  good = scrambler_seed(int'(a[4:0])) == d[57:0];
        10: good = calendar_bits(int'(a[7:0]), int'(b[7:0]), c[7:0]) == d[15:0];
        default: good = marker_fields(a[63:0], b[2:0]) == d[8:0];
      endcase
      if (!good) fail($sformatf("reference vector %0d of kind %0d disagrees with the model", line, kind));
      checked[kind]++;
      total++;
    end
    for (int kind = 1; kind <= 11; kind++) begin
      if (checked[kind] == 0) fail($sformatf("no reference vector of kind %0d in tests/cases/ref_vectors.hex", kind));
    end
    $display("NOTE %0d reference vectors compared", total);
  endtask

  task automatic run_model_check();
    watchdog_cycles = 60_000;
    us_fc_xoff = 8'h5A;
    check_vectors();

    $readmemh("tests/cases/idle_first_lane.hex", idle_first);
    $readmemh("tests/cases/idle_last_lane.hex", idle_last);
    if (idle_first[0] !== {3'b010, SYNC_WORD} || idle_last[0] !== {3'b010, SYNC_WORD}) begin
      fail("tests/cases/idle_first_lane.hex or idle_last_lane.hex is missing");
      return;
    end

    lanes_spread(0);
    compare_idle = 1'b1;
    release_resets();
    while (idle_index < IDLE_WORDS) wait_cycles(100);
    $display("NOTE %0d words of lanes 0 and %0d compared with the model, %0d differ", IDLE_WORDS, LANES - 1, idle_errors);

    // Admission at MFL 2048 with every lane: one closure of 19 or 20 cycles
    // around the framing slots (finding 1)
    $display("NOTE us_tx_ready closed for %0d cycles in %0d runs over words 10 to %0d, %0.2f%% of a metaframe",
             closed_cycles, closed_runs, IDLE_WORDS, 100.0 * closed_cycles * CADENCE_WORDS / (2048.0 * CADENCE_CYCLES));
    if (closed_runs != 1 || closed_longest < 19 || closed_longest > 20) begin
      fail($sformatf("us_tx_ready closed in %0d runs, the longest %0d cycles, expected one of 19 or 20",
                     closed_runs, closed_longest));
    end
  endtask

  // ---------------------------------------------------------------------------
  // lane_ahead: LANE_AHEAD names two lanes 70 words ahead
  // ---------------------------------------------------------------------------

  // At MFL 256 a round lasts at most 512 cycles (95 words), so a lead of 70
  // words with the other lanes within 3 words of each other is named
  localparam int AHEAD_MFL  = 256;
  localparam int AHEAD_LEAD = 70;

  // Every write returns read data 0, as in release 1.0
  task automatic write_lane_ahead(logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    @(posedge hclk);
    u_ahb.access(1'b1, LANE_AHEAD, data, 3'd2, rdata, error, aborted);
    if (error || aborted || rdata != '0) begin
      fail($sformatf("write of %08h to LANE_AHEAD: ERROR %0d, aborted %0d, read data %08h", data, error, aborted, rdata));
    end
  endtask

  task automatic run_lane_ahead();
    int          far_low  = 6;
    int          far_high = LANES - 1;
    logic [31:0] low_bit  = 32'd1 << far_low;
    logic [31:0] high_bit = 32'd1 << far_high;
    logic [31:0] far_bits = low_bit | high_bit;
    logic [31:0] without  = ALL_LANES & ~far_bits;
    int          received;
    logic        on_lanes;
    longint      drained;

    watchdog_cycles = 60_000;
    for (int lane = 0; lane < LANES; lane++) begin
      u_gearbox.configure(lane, far_bits[lane] ? 0 : AHEAD_LEAD + random_below(3), random_below(CADENCE_CYCLES),
                          random_below(67));
    end
    release_resets();
    set_mfl(AHEAD_MFL);
    wait_register(LANE_LOCK, ALL_LANES, '1, 100_000, "metaframe lock with lanes 6 and N-1 ahead");
    wait_metaframes(1);
    mfl_free = 1'b0;

    // Search held under traffic, nothing delivered
    feed_mode  = FEED_RANDOM;
    feed_limit = 16;
    wait_metaframes(3);
    u_ahb.expect_value(STATUS, 32'h0, 32'h1);
    u_ahb.expect_value(ALIGN_SET, 32'h0);
    u_ahb.expect_value(RX_MASK, ALL_LANES);
    u_ahb.expect_value(LANE_AHEAD, far_bits);

    // The transmitter drains before alignment, so that no packet is cut
    drained   = cycle;
    feed_mode = FEED_OFF;
    do begin
      wait_cycles(50);
      on_lanes = u_driver.queued_total() == 0;
      for (int c = 0; c < CHANNELS; c++) if (u_stream.packets[c] != u_driver.sent[c]) on_lanes = 1'b0;
    end while (!on_lanes && cycle - drained < 20_000);
    wait_cycles(200);
    received = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      received += u_scoreboard.packets[c];
      unreceived[c] = u_driver.sent[c];
    end
    if (received != 0 || sent_total() == 0) fail($sformatf("%0d packets received of %0d sent before alignment", received, sent_total()));
    $display("NOTE %0d packets sent while the search was held, %0d received", sent_total(), received);

    // Far end disables both lanes
    u_ahb.write(LANE_MASK, without);
    wait_register(RX_MASK, without, '1, 20_000, "mask without lanes 6 and N-1 confirmed");
    wait_register(STATUS, 32'h1, 32'h1, 20_000, "link alignment without lanes 6 and N-1");
    u_ahb.expect_value(ALIGN_SET, without);
    u_ahb.expect_value(LANE_AHEAD, far_bits);

    // Writes of zero or of other bits, writes elsewhere, reads with ones on
    // the write data bus and a fabric reset keep both bits
    write_lane_ahead(32'h0);
    write_lane_ahead(~far_bits);
    u_ahb.write(ID, 32'hFFFF_FFFF);
    u_ahb.write(STATUS, 32'hFFFF_FFFF);
    u_ahb.read_hwdata = '1;
    u_ahb.expect_value(LANE_AHEAD, far_bits);
    u_ahb.expect_value(LANE_AHEAD, far_bits);
    u_ahb.read_hwdata = '0;
    fabric_reset_pulse(5);
    wait_cycles(40);
    u_ahb.expect_value(LANE_AHEAD, far_bits);

    // Each bit clears alone
    write_lane_ahead(low_bit);
    u_ahb.expect_value(LANE_AHEAD, high_bit);
    write_lane_ahead(high_bit);
    u_ahb.expect_value(LANE_AHEAD, 32'h0);

    // Traffic after alignment, every word checked
    latency_clear();
    measure_rx = 1'b1;
    feed_mode  = FEED_RANDOM;
    wait_metaframes(3);
    drain(20_000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (far_bits[lane] && rx_count[lane] != 0) fail($sformatf("%0d words received on disabled lane %0d", rx_count[lane], lane));
      if (!far_bits[lane] && (rx_count[lane] == 0 || rx_min[lane] != design_latency(lane) ||
                              rx_max[lane] != design_latency(lane))) begin
        fail($sformatf("lane %0d receive latency %0d to %0d over %0d words, design value %0d",
                       lane, rx_min[lane], rx_max[lane], rx_count[lane], design_latency(lane)));
      end
    end
    u_ahb.expect_value(CRC24_ERRORS, 32'h0);
    u_ahb.expect_value(STATUS, 32'h1, 32'h1);
    u_ahb.expect_value(LANE_AHEAD, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // short_groups: 13, 14 and 15 lanes, whose rows end in a short group
  // ---------------------------------------------------------------------------

  // With 13 lanes every row ends in a group of one position, as with 5 and 9
  // (finding D6). With 14 and 15 it ends in a group of two or three.
  localparam logic [31:0] LAST_GROUP_ONE   = ALL_LANES & ~(32'd1 << 1 | 32'd1 << 6 | 32'd1 << (LANES - 5));
  localparam logic [31:0] LAST_GROUP_TWO   = ALL_LANES & ~(32'd1 << 2 | 32'd1 << (LANES - 4));
  localparam logic [31:0] LAST_GROUP_THREE = ALL_LANES & ~(32'd1 << (LANES - 1));

  // Each enabled lane delivers at its design latency, a disabled one nothing
  task automatic check_lane_latency(logic [31:0] mask, string phase);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane] && rx_count[lane] != 0) begin
        fail($sformatf("%s: %0d words received on disabled lane %0d", phase, rx_count[lane], lane));
      end else if (mask[lane] && (rx_count[lane] == 0 || rx_min[lane] != design_latency(lane) ||
                                  rx_max[lane] != design_latency(lane))) begin
        fail($sformatf("%s: lane %0d receive latency %0d to %0d over %0d words, design value %0d",
                       phase, lane, rx_min[lane], rx_max[lane], rx_count[lane], design_latency(lane)));
      end
    end
  endtask

  // Single beats at each of the 16 edges before the gearbox samples the last
  // payload word of a metaframe, one a metaframe. With 13 lanes a beat taken
  // 6 edges before it would put its burst control word in the row's last
  // position and its first word after the framing slots, so the window must
  // refuse it.
  localparam int BOUNDARY_EDGES = 16;

  task automatic boundary_edges(inout int beats);
    for (int k = 0; k < BOUNDARY_EDGES; k++) begin
      longint last_payload;
      wait_metaframe_start();
      last_payload = last_sync_cycle + (SHORT_MFL - 2) * CADENCE_CYCLES / CADENCE_WORDS;
      wait_cycles(last_payload - BOUNDARY_EDGES + k - cycle);
      u_driver.queue_packet(k % CHANNELS, 8 + random_below(25), 1'b0);
      beats++;
    end
  endtask

  task automatic set_lane_mask(logic [31:0] mask, string phase);
    u_ahb.write(LANE_MASK, mask);
    wait_register(TX_MASK, mask, '1, 20_000, {"transmit mask of ", phase});
    wait_register(RX_MASK, mask, '1, 20_000, {"receive mask of ", phase});
  endtask

  task automatic short_group_traffic(logic [31:0] mask, string phase);
    latency_clear();
    measure_rx = 1'b1;
    feed_mode  = FEED_RANDOM;
    feed_limit = 16;
    wait_metaframes(3);
    drain(20_000);
    check_lane_latency(mask, {phase, ", traffic"});
  endtask

  task automatic run_short_groups();
    int beats;

    watchdog_cycles = 100_000;
    lanes_spread(7);
    bring_up(SHORT_MFL);

    // 13 lanes: one packet of one or two beats every 135 cycles, then single
    // beats around the metaframe boundary, every beat measured
    set_lane_mask(LAST_GROUP_ONE, "13 lanes");
    latency_clear();
    measure_tx = 1'b1;
    measure_rx = 1'b1;
    latency_sweep(0, 64, beats);
    boundary_offers(0, beats);
    boundary_edges(beats);
    drain(10_000);
    measure_tx = 1'b0;
    $display("NOTE 13 lanes: transmit latency up to %0d cycles over %0d beats", tx_latency_max, tx_measured);
    if (tx_measured != beats) fail($sformatf("13 lanes: %0d beats sent, %0d found on the lanes", beats, tx_measured));
    if (tx_latency_max > 13) fail($sformatf("13 lanes: transmit latency %0d exceeds 13 cycles", tx_latency_max));
    check_lane_latency(LAST_GROUP_ONE, "13 lanes, single packets");
    short_group_traffic(LAST_GROUP_ONE, "13 lanes");

    set_lane_mask(LAST_GROUP_TWO, "14 lanes");
    short_group_traffic(LAST_GROUP_TWO, "14 lanes");
    set_lane_mask(LAST_GROUP_THREE, "15 lanes");
    short_group_traffic(LAST_GROUP_THREE, "15 lanes");
    u_ahb.expect_value(CRC24_ERRORS, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // saturation: counters carried to 0xFFFFFFFF by faults, then cleared
  // ---------------------------------------------------------------------------

  // No register presets a counter, and this bench drives the design's ports
  // alone. The start values are therefore deposited by the counter bench,
  // which holds this one and answers preload_request. Without it the run
  // fails.
  logic [31:0] preload_lanes   = '0;
  logic [31:0] preload_crc24   = '0;
  logic        preload_request = 1'b0;
  logic        preload_done    = 1'b0;

  localparam logic [31:0] CEILING = 32'hFFFF_FFFF;

  string counter_names [5] = '{"CRC32 errors", "sync header errors", "word lock losses",
                               "scrambler state mismatches", "metaframe errors"};

  task automatic expect_counter(int lane, int counter, logic [31:0] expected, string phase);
    logic [31:0] data;
    u_ahb.read(counter_address(lane, counter), data);
    if (data != expected) begin
      fail($sformatf("%s: lane %0d %s reads %08h, expected %08h", phase, lane, counter_names[counter], data, expected));
    end
  endtask

  // Every lane counter, one value on the given lanes and another elsewhere
  task automatic expect_lane_counters(logic [31:0] lanes, logic [31:0] on_lanes, logic [31:0] elsewhere, string phase);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter <= COUNTER_METAFRAME; counter++) begin
        expect_counter(lane, counter, lanes[lane] ? on_lanes : elsewhere, phase);
      end
    end
  endtask

  task automatic expect_crc24(logic [31:0] expected, string phase);
    logic [31:0] data;
    u_ahb.read(CRC24_ERRORS, data);
    if (data != expected) fail($sformatf("%s: CRC24_ERRORS reads %08h, expected %08h", phase, data, expected));
  endtask

  function automatic int stream_faults_done(int lane, logic header);
    return header ? u_gearbox.data_done[lane] : u_gearbox.flips_done[lane];
  endfunction

  // A flipped data bit adds one to CRC24_ERRORS and to the lane's CRC32
  // count. Header 00 on a data word of channel 4 adds two and one sync
  // header error, as in the errors run.
  task automatic stream_fault(int lane, logic header);
    int damaged_before = u_scoreboard.bad_packets;
    int done           = stream_faults_done(lane, header);

    if (header) u_gearbox.break_data_header(lane);
    else        u_gearbox.flip_data(lane, 3 + lane);
    while (stream_faults_done(lane, header) == done) begin
      u_driver.queue_packet(4, 64, 1'b0);
      for (int i = 0; i < 300 && stream_faults_done(lane, header) == done; i++) wait_cycles(1);
    end
    if (header) u_scoreboard.expect_missing(u_gearbox.data_damaged[lane]);
    drain(5_000);
    wait_metaframes(1);
    if (u_scoreboard.bad_packets - damaged_before != 1) begin
      fail($sformatf("%0d packets ended with us_rx_err after one damaged word on lane %0d",
                     u_scoreboard.bad_packets - damaged_before, lane));
    end
  endtask

  // Faults of every kind on lanes that the mask disables, so that a wrong
  // scrambler state or a lost word lock leaves the stream alone. Every
  // counter of those lanes takes at least one event: a corrupted diagnostic
  // word, three bad sync headers, a skip word of the wrong type, a corrupted
  // scrambler state word (which the next correct one follows as a second
  // mismatch), and 32 bad headers at every second word, which end word lock.
  task automatic lane_faults(int lanes [$], logic [31:0] mask);
    int   diag_before  [LANES];
    int   skip_before  [LANES];
    int   scram_before [LANES];
    logic busy;

    foreach (lanes[i]) begin
      diag_before[lanes[i]] = u_gearbox.diag_done[lanes[i]];
      skip_before[lanes[i]] = u_gearbox.skip_done[lanes[i]];
      u_gearbox.flip_diag(lanes[i], 7);
      u_gearbox.flip_skip(lanes[i], 60);
      u_gearbox.break_headers(lanes[i], 3, 10);
    end
    do begin
      wait_cycles(50);
      busy = 1'b0;
      foreach (lanes[i]) begin
        int lane = lanes[i];
        if (u_gearbox.diag_done[lane] == diag_before[lane] || u_gearbox.skip_done[lane] == skip_before[lane] ||
            u_gearbox.header_faults[lane] > 0) busy = 1'b1;
      end
    end while (busy);

    foreach (lanes[i]) begin
      scram_before[lanes[i]] = u_gearbox.scram_done[lanes[i]];
      u_gearbox.flip_scram(lanes[i], 10);
    end
    foreach (lanes[i]) while (u_gearbox.scram_done[lanes[i]] == scram_before[lanes[i]]) wait_cycles(50);
    wait_metaframes(2);

    foreach (lanes[i]) u_gearbox.break_headers(lanes[i], 32, 2);
    wait_register(LANE_LOCK, 32'h0, mask, 2_000, "metaframe lock lost with word lock");
    wait_register(LANE_LOCK, ALL_LANES, ALL_LANES, 60_000, "metaframe lock after word lock loss");
  endtask

  task automatic run_saturation();
    int          faulted [$];
    logic [31:0] others = ALL_LANES & ~DIAGONAL_LANES;
    logic [31:0] data;
    logic        error;
    logic        aborted;

    watchdog_cycles = 150_000;
    for (int lane = 0; lane < LANES; lane++) if (DIAGONAL_LANES[lane]) faulted.push_back(lane);
    lanes_spread(9);
    bring_up(SHORT_MFL);
    u_ahb.write(COUNTER_CLEAR, 32'h0);

    // CRC24_ERRORS two below the ceiling, every lane counter one below
    preload_lanes   = CEILING - 1;
    preload_crc24   = CEILING - 2;
    preload_request = 1'b1;
    wait_cycles(20);
    if (!preload_done) begin
      fail("no counter was preloaded: the run needs the counter bench around ilkn_tb");
      return;
    end
    expect_crc24(CEILING - 2, "after the preload");
    expect_lane_counters('0, '0, CEILING - 1, "after the preload");

    // CRC24_ERRORS reaches the ceiling from two below by a fault that adds
    // two, and holds against one more of each kind
    stream_fault(faulted[0], 1'b0);
    expect_crc24(CEILING - 1, "one flipped data bit");
    stream_fault(faulted[1], 1'b1);
    expect_crc24(CEILING, "a data word with header 00 from one below the ceiling");
    stream_fault(faulted[2], 1'b0);
    expect_crc24(CEILING, "a flipped data bit at the ceiling");
    stream_fault(faulted[3], 1'b1);
    expect_crc24(CEILING, "a data word with header 00 at the ceiling");
    expect_counter(faulted[0], COUNTER_CRC32, CEILING, "one flipped data bit");
    expect_counter(faulted[1], COUNTER_HEADER, CEILING, "one data word with header 00");
    expect_counter(faulted[2], COUNTER_CRC32, CEILING, "one flipped data bit");
    expect_counter(faulted[3], COUNTER_HEADER, CEILING, "one data word with header 00");

    // Lane counters, on the faulted lanes disabled by the mask. The first
    // faults carry each counter to the ceiling, the second must leave it there.
    u_ahb.write(LANE_MASK, others);
    wait_register(TX_MASK, others, '1, 20_000, "transmit mask without the faulted lanes");
    wait_register(RX_MASK, others, '1, 20_000, "receive mask without the faulted lanes");
    lane_faults(faulted, DIAGONAL_LANES);
    expect_lane_counters(DIAGONAL_LANES, CEILING, CEILING - 1, "first lane faults");
    expect_crc24(CEILING, "first lane faults");
    lane_faults(faulted, DIAGONAL_LANES);
    expect_lane_counters(DIAGONAL_LANES, CEILING, CEILING - 1, "lane faults at the ceiling");
    expect_crc24(CEILING, "lane faults at the ceiling");

    // The relocked lanes have left the alignment set, so enabling them
    // starts a new search
    u_ahb.expect_value(ALIGN_SET, others);
    u_ahb.write(LANE_MASK, ALL_LANES);
    wait_register(STATUS, 32'h0, 32'h1, 20_000, "new search with the faulted lanes enabled");
    wait_register(STATUS, 32'h1, 32'h1, 20_000, "link alignment with the faulted lanes");
    wait_metaframes(1);

    // A halfword write to COUNTER_CLEAR is ignored, a word write clears
    // every counter
    @(posedge hclk);
    u_ahb.access(1'b1, COUNTER_CLEAR, 32'h0, 3'd1, data, error, aborted);
    if (error) fail("halfword write to COUNTER_CLEAR completed with ERROR");
    expect_crc24(CEILING, "after a halfword write to COUNTER_CLEAR");
    expect_counter(faulted[0], COUNTER_CRC32, CEILING, "after a halfword write to COUNTER_CLEAR");
    u_ahb.write(COUNTER_CLEAR, 32'h0);
    expect_crc24(32'd0, "after COUNTER_CLEAR");
    expect_lane_counters('0, '0, 32'd0, "after COUNTER_CLEAR");

    // Counting starts again from zero, and traffic with every word checked
    stream_fault(faulted[0], 1'b0);
    expect_crc24(32'd1, "a flipped data bit after COUNTER_CLEAR");
    expect_counter(faulted[0], COUNTER_CRC32, 32'd1, "a flipped data bit after COUNTER_CLEAR");
    latency_clear();
    measure_rx = 1'b1;
    feed_mode  = FEED_RANDOM;
    feed_limit = 16;
    wait_metaframes(3);
    drain(20_000);
    check_lane_latency(ALL_LANES, "traffic after COUNTER_CLEAR");
    expect_crc24(32'd1, "traffic after COUNTER_CLEAR");
  endtask

  // ---------------------------------------------------------------------------
  // channel_room: one channel keeps its buffer busy through pointer wraps
  // ---------------------------------------------------------------------------

  // Ten packets of 32 beats on channel 3 at MFL 2048, each beat offered at
  // once after the last was taken. The write pointer wraps every 32 beats,
  // so the buffer count is taken across each wrap.
  localparam int ROOM_CHANNEL = 3;
  localparam int ROOM_PACKETS = 10;
  localparam int ROOM_BYTES   = 1024;

  task automatic run_channel_room();
    longint start;
    watchdog_cycles = 20_000;
    release_resets();

    start = cycle;
    for (int p = 0; p < ROOM_PACKETS; p++) u_driver.queue_packet(ROOM_CHANNEL, ROOM_BYTES, 1'b0);
    while (u_stream.packets[ROOM_CHANNEL] < ROOM_PACKETS && cycle - start < 5_000) wait_cycles(10);
    $display("NOTE %0d beats of channel %0d on the lanes after %0d cycles, ready refused in %0d cycles over %0d runs",
             u_driver.sent[ROOM_CHANNEL] * ROOM_BYTES / 32, ROOM_CHANNEL, cycle - start, refused_edges[ROOM_CHANNEL],
             refused_runs[ROOM_CHANNEL]);
    if (u_driver.sent[ROOM_CHANNEL] != ROOM_PACKETS || u_stream.packets[ROOM_CHANNEL] != ROOM_PACKETS) begin
      fail($sformatf("channel %0d: %0d of %0d packets taken and %0d on the lanes within 5,000 cycles", ROOM_CHANNEL,
                     u_driver.sent[ROOM_CHANNEL], ROOM_PACKETS, u_stream.packets[ROOM_CHANNEL]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("RUN %s, core_clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "mask_switch":   run_mask_switch();
      "errors":        run_errors();
      "reset_core":    run_reset_core();
      "reset_fabric":  run_reset_fabric();
      "stream_rules":  run_stream_rules();
      "fabric_races":  run_fabric_races();
      "registers":     run_registers();
      "phase_skew":    run_phase_skew();
      "calendar_xoff": run_calendar_xoff();
      "model_check":   run_model_check();
      "lane_ahead":    run_lane_ahead();
      "short_groups":  run_short_groups();
      "channel_room":  run_channel_room();
      "saturation":    run_saturation();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
