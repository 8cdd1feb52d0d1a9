diff -ru a/tb/crossing/crossing_tb.sv b/tb/crossing/crossing_tb.sv
--- a/tb/crossing/crossing_tb.sv	2026-12-20 23:00:28.426383702 +0000
+++ b/tb/crossing/crossing_tb.sv	2026-12-20 23:00:28.433267221 +0000
@@ -24,6 +24,7 @@
   localparam logic [11:0] CRC24_ERRORS  = 12'h024;
   localparam logic [11:0] COUNTER_CLEAR = 12'h028;
   localparam logic [11:0] ALIGN_SET     = 12'h02C;
+  localparam logic [11:0] LANE_AHEAD    = 12'h030;
   localparam logic [11:0] LANE_COUNTER  = 12'h100;
 
   localparam logic [31:0] ID_VALUE      = 32'h494C_4B4E;
@@ -37,6 +38,7 @@
   localparam logic [31:0] RX_PATTERN     = 32'h0000_00FF & ALL_LANES;
   localparam logic [31:0] ALIGN_PATTERN  = 32'h0000_03C3 & ALL_LANES;
   localparam logic [31:0] XON_PATTERN    = 32'h0000_00B7;
+  localparam logic [31:0] AHEAD_PATTERN  = 32'h0000_0A5C & ALL_LANES;
 
   // Lane counter read in the cut trials that clear the counters
   localparam int PROBE_LANE    = NUM_LANES - 2;
@@ -92,6 +94,8 @@
   logic [NUM_QUADS*32-1:0]    tq_cnt_data;
   logic [FAIL_COUNT_BITS-1:0] crc24_fail_count = '0;
   int                         clear_pulses;
+  logic [NUM_LANES-1:0]       lane_ahead = AHEAD_PATTERN[NUM_LANES-1:0];
+  logic [NUM_LANES-1:0]       lane_ahead_clear;
 
   logic        ahb_hsel;
   logic        ahb_hwrite;
@@ -182,6 +186,8 @@
     .align_set         (ALIGN_PATTERN[NUM_LANES-1:0]),
     .far_xon           (XON_PATTERN[NUM_CHANNELS-1:0]),
     .crc24_fail_count  (crc24_fail_count),
+    .lane_ahead        (lane_ahead),
+    .lane_ahead_clear  (lane_ahead_clear),
     .tq_cnt_addr       (tq_cnt_addr),
     .tq_cnt_clear      (tq_cnt_clear),
     .tq_cnt_data       (tq_cnt_data)
@@ -320,10 +326,11 @@
   function automatic logic [31:0] new_value(logic [11:0] address, logic [31:0] current);
     logic [31:0] value;
     case (address)
-      LANE_MASK: do value = 32'(random_below(int'(ALL_LANES)) + 1); while (value == current);
-      MF_LEN:    do value = 32'(128 + 64 * random_below(127)); while (value == current);
-      CAL_LEN:   value = (current + 32'(1 + random_below(3))) % 4;
-      default:   value = 32'd1;
+      LANE_MASK:  do value = 32'(random_below(int'(ALL_LANES)) + 1); while (value == current);
+      MF_LEN:     do value = 32'(128 + 64 * random_below(127)); while (value == current);
+      CAL_LEN:    value = (current + 32'(1 + random_below(3))) % 4;
+      LANE_AHEAD: do value = ahead_draw(); while (value[NUM_LANES-1:0] == '0 || value == current);
+      default:    value = 32'd1;
     endcase
     return value;
   endfunction
@@ -357,6 +364,228 @@
                        expected_value(addresses[i])));
       end
     end
+    read_ahead("read", what);
+    check_clears(what);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // LANE_AHEAD bits and clears
+  // ---------------------------------------------------------------------------
+
+  typedef enum {AHEAD_FIXED, AHEAD_TOGGLE, AHEAD_RANDOM} ahead_mode_t;
+
+  ahead_mode_t          ahead_mode    = AHEAD_FIXED;
+  logic [NUM_LANES-1:0] ahead_base    = AHEAD_PATTERN[NUM_LANES-1:0];
+  logic                 ahead_flipped = 1'b0;
+  int                   ahead_hold    = 0;
+  logic [63:0]          ahead_state   = 64'h9E37_79B9_7F4A_7C15;
+  int                   ahead_misses [string];
+  int                   ahead_reads   = 0;
+  int                   ahead_moved   = 0;
+
+  // Own generator, so that the values of the other trials stay as they were
+  function automatic logic [31:0] ahead_draw();
+    ahead_state ^= ahead_state << 13;
+    ahead_state ^= ahead_state >> 7;
+    ahead_state ^= ahead_state << 17;
+    return ahead_state[47:16];
+  endfunction
+
+  function automatic logic [NUM_LANES-1:0] ahead_bits();
+    logic [NUM_LANES-1:0] bits;
+    logic [31:0]          draw;
+    do begin
+      draw = ahead_draw();
+      bits = draw[NUM_LANES-1:0];
+    end while (bits == '0 || bits == '1);
+    return bits;
+  endfunction
+
+  task automatic miss(string check, string message);
+    if (!ahead_misses.exists(check)) ahead_misses[check] = 0;
+    ahead_misses[check]++;
+    bench_errors++;
+    if (ahead_misses[check] <= 3) $display("ERROR %0.3f ns: LANE_AHEAD %s: %s", $realtime, check, message);
+  endtask
+
+  // The bits change at the falling core_clk edge, so that the value sampled at
+  // each rising edge is never in doubt. Toggled bits hold for one or two
+  // cycles, which moves the sampling edge between both values at every hclk
+  // period, including 4 ns where the clocks keep a fixed phase.
+  always @(negedge core_clk) begin
+    case (ahead_mode)
+      AHEAD_FIXED: lane_ahead <= ahead_base;
+      AHEAD_TOGGLE: begin
+        if (ahead_hold > 0) begin
+          ahead_hold--;
+        end else begin
+          ahead_flipped = ~ahead_flipped;
+          ahead_hold    = int'(ahead_draw() % 2);
+        end
+        lane_ahead <= ahead_flipped ? ~ahead_base : ahead_base;
+      end
+      default: begin
+        if (ahead_hold > 0) begin
+          ahead_hold--;
+        end else begin
+          lane_ahead <= ahead_bits();
+          ahead_hold  = int'(ahead_draw() % 8);
+        end
+      end
+    endcase
+  end
+
+  // Values at the core edges of a read
+  logic ahead_window = 1'b0;
+  bit   ahead_stood [logic [NUM_LANES-1:0]];
+
+  always @(posedge core_clk) begin
+    if (ahead_window) ahead_stood[lane_ahead] = 1'b1;
+  end
+
+  task automatic open_window();
+    ahead_stood.delete();
+    ahead_window = 1'b1;
+  endtask
+
+  function automatic string stood_list();
+    string text = "";
+    foreach (ahead_stood[value]) text = {text, $sformatf(" %03h", value)};
+    return text;
+  endfunction
+
+  task automatic check_ahead_value(string check, logic [31:0] data, string what);
+    ahead_window = 1'b0;
+    ahead_reads++;
+    if (ahead_stood.num() > 1) ahead_moved++;
+    if (data[31:NUM_LANES] != '0 || !ahead_stood.exists(data[NUM_LANES-1:0])) begin
+      miss(check, $sformatf("%s: reads %08h, none of the values that stood during the read:%s", what, data,
+                            stood_list()));
+    end
+  endtask
+
+  task automatic read_ahead(string check, string what);
+    logic [31:0] data;
+    open_window();
+    u_ahb.read(LANE_AHEAD, data);
+    check_ahead_value(check, data, what);
+  endtask
+
+  // Clear pulses, seen at the falling edge so that each cycle counts once
+  logic [NUM_LANES-1:0] clears_seen     [$];
+  logic [NUM_LANES-1:0] clears_expected [$];
+  logic [NUM_LANES-1:0] clear_before = '0;
+  int                   clears_total = 0;
+
+  always @(negedge core_clk) begin
+    if (lane_ahead_clear != '0) begin
+      clears_seen.push_back(lane_ahead_clear);
+      clears_total++;
+      if (clear_before != '0) begin
+        miss("clear_width", $sformatf("lane_ahead_clear %03h after %03h in the cycle before", lane_ahead_clear,
+                                      clear_before));
+      end
+    end
+    clear_before = lane_ahead_clear;
+  end
+
+  function automatic string clear_list(logic [NUM_LANES-1:0] clears [$]);
+    string text = "";
+    foreach (clears[i]) text = {text, $sformatf(" %03h", clears[i])};
+    return clears.size() == 0 ? " none" : text;
+  endfunction
+
+  task automatic expect_clear(logic [31:0] value);
+    if (value[NUM_LANES-1:0] != '0) clears_expected.push_back(value[NUM_LANES-1:0]);
+  endtask
+
+  task automatic check_clears(string what, string check = "");
+    logic same = clears_seen.size() == clears_expected.size();
+    foreach (clears_seen[i]) if (same && clears_seen[i] != clears_expected[i]) same = 1'b0;
+    if (!same) begin
+      if (check == "") check = clears_expected.size() == 0 ? "stray_clear" : "clear";
+      miss(check, $sformatf("%s: lane_ahead_clear pulses%s, expected%s", what, clear_list(clears_seen),
+                            clear_list(clears_expected)));
+    end
+    clears_seen.delete();
+    clears_expected.delete();
+  endtask
+
+  task automatic write_ahead(logic [31:0] value, string what);
+    u_ahb.write(LANE_AHEAD, value);
+    expect_clear(value);
+    check_clears($sformatf("%s, word write of %08h", what, value));
+  endtask
+
+  // Reads of fixed, toggling and moving bits, word writes, byte and halfword
+  // writes, and transfers without idle cycles
+  task automatic check_lane_ahead();
+    logic [31:0] data;
+    logic        error;
+    logic        aborted;
+    logic [31:0] writes [8] = '{32'h0000_0FFF, 32'h0000_0001, 32'h0000_0800, 32'hFFFF_F5A5, 32'hFFFF_F000,
+                                32'h0000_0000, 32'h8000_0A5A, 32'h0000_0FFF};
+    int          sampled [2] = '{0, 0};
+    logic [NUM_LANES-1:0] first;
+
+    // Fixed bits
+    read_ahead("read", "fixed bits");
+    ahead_base = ~AHEAD_PATTERN[NUM_LANES-1:0];
+    @(negedge core_clk);
+    read_ahead("read", "second fixed bits");
+
+    // Word writes clear exactly the written bits
+    foreach (writes[i]) write_ahead(writes[i], "listed value");
+    repeat (8) write_ahead(ahead_draw(), "random value");
+
+    // Byte and halfword writes are ignored
+    for (int size = 0; size < 2; size++) begin
+      @(posedge hclk);
+      u_ahb.access(1'b1, LANE_AHEAD, 32'hFFFF_FFFF, 3'(size), data, error, aborted);
+      if (error) fail($sformatf("write of size %0d to LANE_AHEAD completed with ERROR", size));
+      check_clears($sformatf("write of size %0d", size), "stray_clear");
+    end
+
+    // Bits toggling between a value and its complement, so that a read of
+    // bits taken at two edges gives neither
+    ahead_mode = AHEAD_TOGGLE;
+    for (int i = 0; i < 32; i++) begin
+      ahead_base = ahead_bits();
+      @(negedge core_clk);
+      open_window();
+      u_ahb.read(LANE_AHEAD, data);
+      check_ahead_value("read_mix", data, $sformatf("bits toggling between %03h and %03h", ahead_base, ~ahead_base));
+      if (data[NUM_LANES-1:0] == ahead_base)  sampled[0]++;
+      if (data[NUM_LANES-1:0] == ~ahead_base) sampled[1]++;
+    end
+    if (sampled[0] == 0 || sampled[1] == 0) begin
+      miss("read_mix", $sformatf("toggled bits read %0d times as set and %0d times as complement", sampled[0],
+                                 sampled[1]));
+    end
+
+    // Moving bits from here on
+    ahead_mode = AHEAD_RANDOM;
+    repeat (32) read_ahead("read", "moving bits");
+
+    // Writes and reads without idle cycles
+    first = ahead_bits();
+    u_ahb.sequence_write[0] = 1'b1; u_ahb.sequence_address[0] = LANE_AHEAD; u_ahb.sequence_wdata[0] = 32'(first);
+    u_ahb.sequence_write[1] = 1'b0; u_ahb.sequence_address[1] = LANE_AHEAD;
+    u_ahb.sequence_write[2] = 1'b1; u_ahb.sequence_address[2] = LANE_AHEAD; u_ahb.sequence_wdata[2] = 32'(~first);
+    u_ahb.sequence_write[3] = 1'b0; u_ahb.sequence_address[3] = CAL_LEN;
+    u_ahb.sequence_write[4] = 1'b0; u_ahb.sequence_address[4] = LANE_AHEAD;
+    @(posedge hclk);
+    open_window();
+    u_ahb.run_sequence(5, aborted);
+    for (int i = 0; i < 5; i++) begin
+      if (u_ahb.sequence_error[i]) fail($sformatf("transfer %0d of a LANE_AHEAD sequence completed with ERROR", i));
+    end
+    check_ahead_value("read", u_ahb.sequence_rdata[1], "sequence transfer 1");
+    check_ahead_value("read", u_ahb.sequence_rdata[4], "sequence transfer 4");
+    expect_clear(32'(first));
+    expect_clear(32'(~first));
+    check_clears("writes without idle cycles");
+    check_config("after the LANE_AHEAD checks");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -367,7 +596,7 @@
     logic [31:0] data;
     logic        error;
     logic        aborted;
-    logic [11:0] unmapped [4] = '{12'h030, 12'h0FC, LANE_COUNTER + 12'(32 * NUM_LANES), 12'hFFC};
+    logic [11:0] unmapped [4] = '{12'h034, 12'h0FC, LANE_COUNTER + 12'(32 * NUM_LANES), 12'hFFC};
     logic [31:0] rejected [4] = '{32'd127, 32'd4000, 32'd8256, 32'd130};
     logic [31:0] accepted [3] = '{32'd4032, 32'd8192, 32'd128};
     int          pulses;
@@ -495,9 +724,7 @@
     else if (u_ahb.last_cycles < 2) fail($sformatf("%s: OKAY without a wait state", what));
   endtask
 
-  task automatic cut_trial(int trial, realtime offset);
-    logic [11:0] targets [4] = '{CAL_LEN, LANE_MASK, MF_LEN, COUNTER_CLEAR};
-    logic [11:0] target      = targets[trial % 4];
+  task automatic cut_trial(int trial, realtime offset, logic [11:0] target);
     logic        first_read  = (trial / 4) % 2 == 0;
     int          edges_low   = 1 + trial % 3;
     logic        to_clear    = target == COUNTER_CLEAR;
@@ -533,6 +760,7 @@
     if (raised) begin
       cuts_kept++;
       record_write(target, value);
+      if (target == LANE_AHEAD) expect_clear(value);
       request = "request raised";
     end else begin
       request = "request not raised";
@@ -541,7 +769,11 @@
 
     // The first access reads the register, or writes a third value
     u_ahb.completion_limit = first_limit;
-    if (first_read) begin
+    if (first_read && target == LANE_AHEAD) begin
+      open_window();
+      first_access(1'b0, target, 32'd0, data, {what, ", first read after it"});
+      check_ahead_value("after_hresetn", data, {what, ", first read after it"});
+    end else if (first_read) begin
       logic [11:0] probe    = to_clear ? counter_address(PROBE_LANE, PROBE_COUNTER) : target;
       logic [31:0] expected = to_clear ? (raised ? 32'd0 : counter_pattern(PROBE_LANE, PROBE_COUNTER))
                                        : expected_value(target);
@@ -553,11 +785,13 @@
       logic [31:0] fresh = new_value(target, value);
       first_access(1'b1, target, fresh, data, {what, ", first write after it"});
       record_write(target, fresh);
+      if (target == LANE_AHEAD) expect_clear(fresh);
       pulses_expected += int'(to_clear);
     end
     u_ahb.completion_limit = transfer_limit;
 
     if (verbose) $display("NOTE %s: %s", what, request);
+    if (target == LANE_AHEAD) check_clears($sformatf("%s (%s)", what, request), "after_hresetn");
     check_config(what);
     if (clear_pulses != pulses_expected) begin
       fail($sformatf("%s (%s): %0d counter clear pulses, expected %0d", what, request, clear_pulses - pulses,
@@ -571,6 +805,7 @@
     logic        error;
     int          span;
     int          trials;
+    logic [11:0] targets [4] = '{CAL_LEN, LANE_MASK, MF_LEN, COUNTER_CLEAR};
 
     // Length of an undisturbed write, which the cuts cover with three edges more
     @(posedge hclk);
@@ -583,9 +818,14 @@
     // never land on an edge within 195 steps
     u_ahb.shared_bus = 1'b1;
     for (int trial = 0; trial < trials; trial++) begin
-      cut_trial(trial, hclk_ns * (0.0125 + 0.1025 * trial));
+      cut_trial(trial, hclk_ns * (0.0125 + 0.1025 * trial), targets[trial % 4]);
       u_counters.fill();
     end
+
+    // The same cuts across LANE_AHEAD writes
+    for (int trial = 0; trial < trials; trial++) begin
+      cut_trial(trial, hclk_ns * (0.0125 + 0.1025 * trial), LANE_AHEAD);
+    end
     u_ahb.shared_bus = 1'b0;
   endtask
 
@@ -725,6 +965,52 @@
     else if (data != ID_VALUE) fail($sformatf("ID reads %08h after core reset", data));
     check_config("after accesses during core reset");
     u_counters.fill();
+
+    // LANE_AHEAD during a core reset
+    @(posedge hclk);
+    #(hclk_ns / 8.0);
+    core_rst_n = 1'b0;
+    repeat (4) @(posedge hclk);
+    u_ahb.access(1'b0, LANE_AHEAD, 32'd0, 3'd2, data, error, aborted);
+    if (!error) miss("reset_error", "read during core reset completed with OKAY");
+    @(posedge hclk);
+    u_ahb.access(1'b1, LANE_AHEAD, ALL_LANES, 3'd2, data, error, aborted);
+    if (!error) miss("reset_error", "write during core reset completed with OKAY");
+    check_clears("write during core reset", "reset_error");
+
+    // First access in the first hclk cycle after the release
+    @(posedge hclk);
+    #(hclk_ns / 8.0);
+    core_rst_n = 1'b1;
+    u_ahb.access(1'b0, LANE_AHEAD, 32'd0, 3'd2, data, error, aborted);
+    if (!error) miss("after_core_reset", "read in the first hclk cycle after core reset completed with OKAY");
+
+    // First read, then first write, once the hclk side has seen the release
+    for (int write = 0; write < 2; write++) begin
+      string       what  = write != 0 ? "first write after core reset" : "first read after core reset";
+      logic [31:0] value;
+      value      = new_value(LANE_AHEAD, 32'd0);
+      core_rst_n = 1'b0;
+      repeat (3) @(posedge hclk);
+      #(hclk_ns / 8.0);
+      core_rst_n = 1'b1;
+      repeat (2) @(posedge core_clk);
+      repeat (3) @(posedge hclk);
+      open_window();
+      u_ahb.access(1'(write), LANE_AHEAD, value, 3'd2, data, error, aborted);
+      ahead_window = 1'b0;
+      if (error) begin
+        miss("after_core_reset", {what, " completed with ERROR"});
+      end else if (write != 0) begin
+        expect_clear(value);
+      end else begin
+        check_ahead_value("after_core_reset", data, what);
+      end
+      check_clears(what, "after_core_reset");
+    end
+    expect_defaults();
+    check_config("after LANE_AHEAD accesses around core reset");
+    u_counters.fill();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -757,12 +1043,17 @@
     rules_on = 1'b1;
 
     check_register_map();
+    check_lane_ahead();
     cut_sweep();
     core_reset_accesses();
     pulse_sweep();
 
     $display("NOTE %0d hresetn cuts, %0d writes performed; %0d core reset pulses, %0d OKAY, %0d acknowledged after the pulse",
              cuts, cuts_kept, pulses_run, pulses_okay, pulses_after);
+    check_clears("end of run");
+    $display("NOTE LANE_AHEAD: %0d reads checked, %0d of them while the bits changed, %0d clear pulses",
+             ahead_reads, ahead_moved, clears_total);
+    foreach (ahead_misses[check]) $display("NOTE LANE_AHEAD %s: %0d misses", check, ahead_misses[check]);
     if (bench_errors + ahb_errors == 0) begin
       $display("BENCH PASS");
     end else begin
