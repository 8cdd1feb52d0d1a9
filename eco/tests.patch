diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-21 04:17:23.532716520 +0000
+++ b/tb/README.rst	2026-12-21 04:20:56.181454472 +0000
@@ -23,8 +23,9 @@
                            positions, scrambler state and seed, CRC32 of every
                            metaframe, announced mask, and the 25-in-134 cadence
 ``gearbox``                Serializes each lane (bit 66 first) and presents it
-                           on ``ln_rx_data`` with its own word skew (0 to 61),
-                           cadence phase and bit offset; ``ln_rx_slip`` moves
+                           on ``ln_rx_data`` with its own word skew (0 to 61,
+                           or up to 72 in the lane_ahead run), cadence phase
+                           and bit offset; ``ln_rx_slip`` moves
                            the boundary by one bit. Injects line faults, and
                            cuts a lane as a PHY that is down
 ``tx_stream_checker``      Destripes the transmitted payload slots by the
@@ -42,7 +43,9 @@
                            and sequences without idle cycles. It drives IDLE
                            from the moment ``hresetn`` falls. ``ahb_hready``
                            is ``ahb_hreadyout``, or on a shared bus the other
-                           slaves' ready outside this slave's data phase
+                           slaves' ready outside this slave's data phase.
+                           ``ahb_hwdata`` is 0 in a read's data phase unless
+                           the run sets ``read_hwdata``
 =========================  ==================================================
 
 Runs other than workload and latency send packets of 8 to 512 bytes on
@@ -75,8 +78,9 @@
 
 A run is selected with ``+test=NAME``. Each has a watchdog, prints
 ``FIGURE cycles N`` and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and a
-reason. Every run except ``workload``, ``registers``, ``model_check`` and
-``reset_fabric`` (192) sets MFL to 128 over AHB before lock.
+reason. Every run except ``workload``, ``registers``, ``model_check``,
+``reset_fabric`` (192) and ``lane_ahead`` (256) sets MFL to 128 over AHB
+before lock.
 
 The runs check the following.
 
@@ -237,8 +241,43 @@
                    the second edge after a release, and a write of LANE_MASK
                    at the first edge after a reset of eight edges, which
                    must take effect on the lanes
+``lane_ahead``     Release 1.1 only. MFL 256, lane 6 70 words ahead of the
+                   others, which lie within 3 words of each other. Under
+                   traffic the search holds: STATUS bit 0 and ALIGN_SET read
+                   0, RX_MASK all ones, LANE_AHEAD exactly bit 6, and no
+                   packet is received. Once the transmitter has drained, the
+                   local LANE_MASK disables lane 6, the receiver confirms the
+                   mask and aligns, and ALIGN_SET lacks lane 6. LANE_AHEAD
+                   keeps bit 6 through writes of 0 and of the other bits to
+                   it, writes to ID and STATUS, two reads with all ones on
+                   ``ahb_hwdata`` and an ``hresetn`` pulse, and a write of
+                   bit 6 clears it. Every write to it returns read data 0.
+                   Then traffic with every word checked, each enabled lane
+                   at latency 11 + floor(l/4), no CRC24 error and LANE_AHEAD
+                   still 0
 =================  ============================================================
 
+The top bench holds the twelve runs that a bench may have, so
+``signoff/ilkn_top_eco.toml`` gives ``lane_ahead`` as a bench of its own on
+the same top. The sign-off command runs it with the mutants only. It is run
+by hand with the bench binary of the ECO's bench check, for example::
+
+    build/signoff/eco_bench/bench/obj/bench +test=lane_ahead +period_ns=1
+
+It takes 29,555 cycles, 1.8 s. On release 1.0 (``designs/ilkn_top.json`` with
+the patched bench) it fails at the first read of LANE_AHEAD, which reads 0::
+
+    ERROR 21223370 ns AHB: register 030 reads 00000000, expected 00000040 (mask ffffffff)
+
+The checks that the bit stays clear cannot fail there, since release 1.0
+has no such bit. They were seen to fail on copies of the patched
+``csr.sv``. A clear on every write, on every write to LANE_AHEAD whatever
+its data, or on the wrong bit failed with "register 030 reads 00000000,
+expected 00000040". A read flag that is also raised by writes failed with
+"write of 00000000 to LANE_AHEAD: ERROR 0, aborted 0, read data 00000040",
+and a clear by reads failed once the reads carried ones on ``ahb_hwdata``.
+A read flag without ``busy`` or without its reset changes no output.
+
 The fabric_races run checks outcomes only. In RTL simulation every flop sees
 an asserted reset at the same edge, so the hazard of an ``hresetn``
 assertion close to an ``hclk`` edge, where the request flop takes its next
@@ -393,6 +432,13 @@
                                                lane must slip on
 =============================================  ==================================================
 
+Release 1.1 (``signoff/ilkn_top_eco.toml``, with the lane_ahead run) draws
+the same mutants, since the draw follows each expression's own text, and
+gives the same result: 29 of 30 and 18 of 20 caught, with the survivors of
+rx_framing, the 128x64 macro and tx_cadence above. No drawn mutant lies in
+the new logic of rx_align or csr, so that logic was checked with changed
+copies instead (sections 2 and 8).
+
 The last two were first run through the sign-off command's mutant build of
 the bench (``+signoff_mutant=98`` and ``97``), where reset_core failed with
 ``ID reads 00000000 after a core reset at 3.40 ns into a write at hclk
@@ -576,16 +622,75 @@
 ``disabled_behind_20``
 ``far_ahead``             2048    Lane 5 enabled and 70 words ahead: no alignment for six
                                   metaframes, LANE_LOCK all ones, RX_MASK unchanged,
-                                  ALIGN_SET 0. Disabled by the far end, it leaves the
-                                  search and the link aligns
+                                  ALIGN_SET 0, LANE_AHEAD exactly bit 5. Disabled by the
+                                  far end, it leaves the search and the link aligns.
+                                  Bit 5 stays until a clear, and then stays clear
 ``far_ahead_short``       128     The same lane at MFL 128 aligns one metaframe out of
                                   step: its word in each row is that of the next
                                   metaframe
+``skew_2048_exact``       2048    Lanes 0 and 11 exactly 62 words apart: no alignment for
+                                  six metaframes and LANE_AHEAD exactly bit 0, since their
+                                  round of 333 edges is within the round limit
+``ahead_clear``           256     Lane 8 70 words ahead, named at every round. A clear of
+                                  the other bits leaves bit 8. A clear held over a
+                                  round's close clears the bit at the first edge, loses
+                                  to the set at the closing edge and clears it at the
+                                  next. A clear of one edge alone clears it
+``ahead_disabled``        256     Lane 3 enabled and 70 words ahead, lane 11 disabled by a
+                                  confirmed mask and 140 words ahead, beyond the round
+                                  limit of 128 words: LANE_AHEAD exactly bit 3 at every
+                                  round for three metaframes
+``round_limit_515``       192     Lane 2 ahead of lane 10 by the round limit less one
+``round_limit_516``               edge, or by the limit (516 edges, 96.3 words), with
+                                  whole-cycle delays and the other lanes within 300 edges
+                                  of lane 10. A round closing one edge before the limit
+                                  sets bit 2, and one closing at it sets nothing
+``round_disabled``        256     Lanes 3 and 11 as in ``ahead_disabled``. Bit 3 is
+                                  cleared three times and must return within a
+                                  metaframe each time, because lane 11 writes its first
+                                  payload word between rounds and opens none
+``round_restart``         256     Lanes 0 to 2 70 words ahead of lanes 3 to 8, lanes 9
+                                  to 11 20 words further ahead. A confirmed mask without
+                                  lane 4 restarts the search after the first payload
+                                  words of lanes 9 to 11 and before those of lanes 0 to
+                                  2, which the bench confirms. After a clear no bit may
+                                  be set when lanes 3 to 8 write theirs, and the next
+                                  round sets bits 0 to 2 and 9 to 11
+``round_masked``          256     Lanes 0 to 2 70 words ahead of lanes 9 to 11, lanes 3
+                                  to 8 30 words ahead. A confirmed mask without lanes 9
+                                  to 11 restarts the search just before their first
+                                  payload words, when they are the only lanes the open
+                                  round lacks, which the bench confirms. No bit may be
+                                  set one edge later, and the link aligns without them
 ========================  ======  ======================================================
 
+The round limit, 43/16 x MFL edges, is given once by ``round_limit()`` in
+the bench. ``skew_128_exact`` expects bit 4 exactly when the round of 333
+edges is within it, which at MFL 128 (344 edges) it is.
+
+In every case LANE_AHEAD may hold only the bits of the lanes that the case
+puts 62 words or more ahead of the latest enabled lane and names above, and
+it must read 0 during the reset at the start of each case. So
+``far_ahead_short`` at MFL 128, the skews of 62 words less one cycle, and
+the disabled lanes 80 and 90 words ahead must leave every bit clear. The bench drives ``cfg_mfl`` with the case's MFL.
+
+A model of LANE_AHEAD, written from the rules of the ilkn Interface
+Specification, section 4.2, predicts the register at every edge of every
+case, resets included, and the first difference from ``lane_ahead`` fails
+the case ("LANE_AHEAD 007, the rules give 000"). The model takes each lane's
+writes and first payload words from ``tq_rx_wr`` and ``tq_rx_wr_first`` one
+edge after their write edge, because the hub sees them through its transport
+register. It keeps each lane's count up to 63 and the open round with its
+age against 43/16 x MFL edges, taking MFL from the edge before, and applies
+the clears with the set winning. Only the SEARCH state and the search set
+are read from inside ``rx_align``, because no port shows them. No case
+changes MFL within a case, so the one-edge delay of the limit is modelled
+but not exercised.
+
 The target passes when the cases that fail are exactly those listed in
 ``signoff/pending`` as ``rx_align_bench/CASE``, and fails when the bench does
-not reach its verdict. It takes about 40 s, most of it to compile.
+not reach its verdict. It takes about 30 s on four cores, all but 2 s of it
+to compile.
 
 Each case was seen to fail on a copy of ``rtl/rx_align.sv`` changed in a
 scratch folder, as the table below gives (first message of the case).
@@ -614,10 +719,52 @@
 No overflow test                  ``far_ahead``, ``ties_1_2``: "lane 1 holds word 195, expected
                                   word 259"
 Full count at 50                  ``skew_128`` to ``skew_2048``: "alignment: STATUS bit 0 not 1"
+LANE_AHEAD set term tied to 0,    ``skew_128_exact``: "LANE_AHEAD 000, the rules give 010",
+as in release 1.0                 ``far_ahead``, ``skew_2048_exact``, ``ahead_clear``,
+                                  ``ahead_disabled``, ``round_limit_515`` and the three round
+                                  cases
+Rounds without expiry             Every case, first ``ties_1_2``: "LANE_AHEAD 026, the rules
+                                  give 000"
+Expiry one edge late (``>`` for   ``round_limit_516``: "LANE_AHEAD 004 at the end, only 000
+``>=``)                           may be set"
+Rounds over the whole search      ``disabled_ahead_80``: "LANE_AHEAD 800, the rules give 000",
+set, disabled lanes included      ``disabled_ahead_90``, ``ahead_disabled``,
+                                  ``round_disabled``, ``round_restart``
+Round kept open when the search   ``round_restart``: "LANE_AHEAD 007, the rules give 000"
+leaves SEARCH (``!searching``
+taken out of the clear)
+Rounds that a disabled lane's     ``round_disabled``: "LANE_AHEAD 000, the rules give 008"
+first payload word also opens
+(``|(first & member)`` in the
+two opening terms)
+Set term without ``searching``    ``round_masked``: "LANE_AHEAD 007, the rules give 000"
 ================================  =============================================================
 
+The last seven rows changed ``rtl/rx_align.sv`` in a scratch copy of the
+release 1.1 sources that ``make eco-source`` writes to ``build/eco/src``,
+and the bench ran on that copy through ``RX_ALIGN_TREE``.
 ``scripts/bench_misses.sh`` failed on each of these runs, naming every case
-that failed without a row in ``signoff/pending``.
+that failed without a row in ``signoff/pending``. Their messages are those
+of the bench with the model, which passes on the unchanged copy.
+
+One change to the new logic of the release 1.1 copy is caught by no case.
+The set term without the candidates gives the same bits, because the lanes
+seen in a round are candidates at every edge at which the set term can act.
+The candidates do not change within SEARCH, and the round is cleared at the
+first edge outside it. A proof by the equivalence checker that the change
+alters no output gave no answer within its budget of 10 min.
+
+Three changes that earlier survived are now caught. A round kept open when
+the search leaves SEARCH still holds the first payload words of lanes 9 to
+11 in ``round_restart``, so it closes when lanes 3 to 8 write theirs and
+sets bits 0 to 2 a metaframe early. Rounds that a disabled lane's first
+payload word also opens are caught by ``round_disabled``, because the round
+that lane 11 opens expires before the latest lane writes, and bit 3 returns
+two metaframes after a clear instead of one. The set term without
+``searching`` was thought to give the same bits, but the round is still
+open in the first cycle after the search leaves SEARCH. In
+``round_masked`` it closes at that edge on the new mask and sets bits 0
+to 2.
 
 Skew bound
 ~~~~~~~~~~
@@ -729,6 +876,24 @@
 9.3 ns   Slower than 4 ns, with edges that drift against ``core_clk``
 =======  ======================================================================
 
+In release 1.1 the bench also drives ``csr``'s ``lane_ahead`` input, which
+changes at random every 1 to 8 ``core_clk`` cycles, and watches its
+``lane_ahead_clear`` output. Every read of LANE_AHEAD (0x030) must return a
+value that stood at a ``core_clk`` edge during the transfer, never a mix of
+two. A word write must pulse exactly the written bits of the clear for one
+cycle, and no other access, byte and halfword writes to 0x030 included, may
+raise it. Accesses to 0x030 during a core reset end with ERROR and clear
+nothing, and the first accesses after each reset behave as the ilkn
+Interface Specification, section 5, gives. The unmapped probe address is
+0x034. ``make crossing-bench-eco`` builds and runs this copy. It passes at
+4.0 and 9.3 ns. At 1.1 ns it hangs in step 4 (review finding E8): a core
+reset pulse of 0.6 ns just after the core's synchronizer has taken a request
+lets the core perform the write after the slave's ERROR, and that
+acknowledge meets the next transfer's request edge, so the slave waits in
+WAIT_ACK. The period stands in ``signoff/pending`` as the listed miss
+``crossing_bench_eco/hclk_1.1``, and the target fails if it passes or if
+another period fails.
+
 The bench was seen to fail on the frozen slave of commit fdcf7b1, written
 by ``git show fdcf7b1:rtl/ahb_slave.sv`` to a scratch folder and named in
 ``CROSSING_FILES`` in place of ``rtl/ahb_slave.sv``. The target then failed
diff -ruN a/tb/ahb_master.sv b/tb/ahb_master.sv
--- a/tb/ahb_master.sv	2026-12-21 04:17:23.545310616 +0000
+++ b/tb/ahb_master.sv	2026-12-21 04:17:23.547872179 +0000
@@ -39,6 +39,10 @@
   logic        sequence_error   [SEQUENCE_MAX];
   int          sequence_cycles  [SEQUENCE_MAX];
 
+  // Bus value of hwdata in the data phase of a read, which the slave must
+  // ignore
+  logic [31:0] read_hwdata = '0;
+
   // With a shared bus, hready comes from this slave only in its own data
   // phase, and from the other slaves, which are always ready, otherwise
   logic shared_bus = 1'b0;
@@ -118,7 +122,7 @@
       end
     end while (!ready_before);
     go_idle();
-    hwdata <= write ? wdata : 32'd0;
+    hwdata <= write ? wdata : read_hwdata;
 
     // Data phase
     do begin
@@ -183,7 +187,7 @@
         sequence_cycles[data_index] = 0;
         sequence_error[data_index]  = 1'b0;
         sequence_rdata[data_index]  = '0;
-        hwdata <= sequence_write[data_index] ? sequence_wdata[data_index] : 32'd0;
+        hwdata <= sequence_write[data_index] ? sequence_wdata[data_index] : read_hwdata;
 
         address_index++;
         if (address_index < count) begin
diff -ruN a/tb/ilkn_tb.sv b/tb/ilkn_tb.sv
--- a/tb/ilkn_tb.sv	2026-12-21 04:17:23.557783534 +0000
+++ b/tb/ilkn_tb.sv	2026-12-21 04:17:23.560615985 +0000
@@ -24,6 +24,7 @@
   localparam logic [11:0] CRC24_ERRORS  = 12'h024;
   localparam logic [11:0] COUNTER_CLEAR = 12'h028;
   localparam logic [11:0] ALIGN_SET     = 12'h02C;
+  localparam logic [11:0] LANE_AHEAD    = 12'h030;
   localparam logic [11:0] LANE_COUNTER  = 12'h100;
 
   localparam logic [31:0] ID_VALUE      = 32'h494C_4B4E;
@@ -713,6 +714,9 @@
     mfl_free = 1'b0;
   endtask
 
+  // Packets sent while the receiver was not aligned, which never arrive
+  int unreceived [CHANNELS] = '{default: 0};
+
   task automatic drain(longint timeout);
     longint start = cycle;
     logic    done;
@@ -721,14 +725,17 @@
       wait_cycles(50);
       done = u_driver.queued_total() == 0;
       for (int c = 0; c < CHANNELS; c++) begin
-        if (u_scoreboard.packets[c] != u_driver.sent[c] || u_stream.packets[c] != u_driver.sent[c]) done = 1'b0;
+        if (u_scoreboard.packets[c] + unreceived[c] != u_driver.sent[c] || u_stream.packets[c] != u_driver.sent[c]) begin
+          done = 1'b0;
+        end
       end
     end while (!done && cycle - start < timeout);
     for (int c = 0; c < CHANNELS; c++) begin
-      if (u_driver.queued(c) != 0 || u_scoreboard.packets[c] != u_driver.sent[c] ||
+      if (u_driver.queued(c) != 0 || u_scoreboard.packets[c] + unreceived[c] != u_driver.sent[c] ||
           u_stream.packets[c] != u_driver.sent[c]) begin
-        fail($sformatf("channel %0d: %0d packets sent, %0d on the lanes, %0d received, %0d still queued",
-                       c, u_driver.sent[c], u_stream.packets[c], u_scoreboard.packets[c], u_driver.queued(c)));
+        fail($sformatf("channel %0d: %0d packets sent, %0d on the lanes, %0d received, %0d lost before alignment, %0d still queued",
+                       c, u_driver.sent[c], u_stream.packets[c], u_scoreboard.packets[c], unreceived[c],
+                       u_driver.queued(c)));
       end
     end
   endtask
@@ -2408,6 +2415,114 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // lane_ahead: LANE_AHEAD names a lane 70 words ahead
+  // ---------------------------------------------------------------------------
+
+  // At MFL 256 a round lasts at most 512 cycles (95 words), so a lead of 70
+  // words with the other lanes within 3 words of each other is named
+  localparam int AHEAD_MFL  = 256;
+  localparam int AHEAD_LEAD = 70;
+
+  // Every write returns read data 0, as in release 1.0
+  task automatic write_lane_ahead(logic [31:0] data);
+    logic [31:0] rdata;
+    logic        error;
+    logic        aborted;
+    @(posedge hclk);
+    u_ahb.access(1'b1, LANE_AHEAD, data, 3'd2, rdata, error, aborted);
+    if (error || aborted || rdata != '0) begin
+      fail($sformatf("write of %08h to LANE_AHEAD: ERROR %0d, aborted %0d, read data %08h", data, error, aborted, rdata));
+    end
+  endtask
+
+  task automatic run_lane_ahead();
+    int          far     = 6;
+    logic [31:0] far_bit = 32'd1 << far;
+    logic [31:0] without = ALL_LANES & ~far_bit;
+    int          received;
+    logic        on_lanes;
+    longint      drained;
+
+    watchdog_cycles = 60_000;
+    for (int lane = 0; lane < LANES; lane++) begin
+      u_gearbox.configure(lane, lane == far ? 0 : AHEAD_LEAD + random_below(3), random_below(CADENCE_CYCLES),
+                          random_below(67));
+    end
+    release_resets();
+    set_mfl(AHEAD_MFL);
+    wait_register(LANE_LOCK, ALL_LANES, '1, 100_000, "metaframe lock with lane 6 ahead");
+    wait_metaframes(1);
+    mfl_free = 1'b0;
+
+    // Search held under traffic, nothing delivered
+    feed_mode  = FEED_RANDOM;
+    feed_limit = 16;
+    wait_metaframes(3);
+    u_ahb.expect_value(STATUS, 32'h0, 32'h1);
+    u_ahb.expect_value(ALIGN_SET, 32'h0);
+    u_ahb.expect_value(RX_MASK, ALL_LANES);
+    u_ahb.expect_value(LANE_AHEAD, far_bit);
+
+    // The transmitter drains before alignment, so that no packet is cut
+    drained   = cycle;
+    feed_mode = FEED_OFF;
+    do begin
+      wait_cycles(50);
+      on_lanes = u_driver.queued_total() == 0;
+      for (int c = 0; c < CHANNELS; c++) if (u_stream.packets[c] != u_driver.sent[c]) on_lanes = 1'b0;
+    end while (!on_lanes && cycle - drained < 20_000);
+    wait_cycles(200);
+    received = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      received += u_scoreboard.packets[c];
+      unreceived[c] = u_driver.sent[c];
+    end
+    if (received != 0 || sent_total() == 0) fail($sformatf("%0d packets received of %0d sent before alignment", received, sent_total()));
+    $display("NOTE %0d packets sent while the search was held, %0d received", sent_total(), received);
+
+    // Far end disables the lane
+    u_ahb.write(LANE_MASK, without);
+    wait_register(RX_MASK, without, '1, 20_000, "mask without lane 6 confirmed");
+    wait_register(STATUS, 32'h1, 32'h1, 20_000, "link alignment without lane 6");
+    u_ahb.expect_value(ALIGN_SET, without);
+    u_ahb.expect_value(LANE_AHEAD, far_bit);
+
+    // Writes of zero or of other bits, writes elsewhere, reads with ones on
+    // the write data bus and a fabric reset keep the bit
+    write_lane_ahead(32'h0);
+    write_lane_ahead(~far_bit);
+    u_ahb.write(ID, 32'hFFFF_FFFF);
+    u_ahb.write(STATUS, 32'hFFFF_FFFF);
+    u_ahb.read_hwdata = '1;
+    u_ahb.expect_value(LANE_AHEAD, far_bit);
+    u_ahb.expect_value(LANE_AHEAD, far_bit);
+    u_ahb.read_hwdata = '0;
+    fabric_reset_pulse(5);
+    wait_cycles(40);
+    u_ahb.expect_value(LANE_AHEAD, far_bit);
+
+    write_lane_ahead(far_bit);
+    u_ahb.expect_value(LANE_AHEAD, 32'h0);
+
+    // Traffic after alignment, every word checked
+    latency_clear();
+    measure_rx = 1'b1;
+    feed_mode  = FEED_RANDOM;
+    wait_metaframes(3);
+    drain(20_000);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lane == far && rx_count[lane] != 0) fail($sformatf("%0d words received on disabled lane %0d", rx_count[lane], lane));
+      if (lane != far && (rx_count[lane] == 0 || rx_min[lane] != 11 + lane / 4 || rx_max[lane] != 11 + lane / 4)) begin
+        fail($sformatf("lane %0d receive latency %0d to %0d over %0d words, design value %0d",
+                       lane, rx_min[lane], rx_max[lane], rx_count[lane], 11 + lane / 4));
+      end
+    end
+    u_ahb.expect_value(CRC24_ERRORS, 32'h0);
+    u_ahb.expect_value(STATUS, 32'h1, 32'h1);
+    u_ahb.expect_value(LANE_AHEAD, 32'h0);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
   // ---------------------------------------------------------------------------
 
@@ -2427,6 +2542,7 @@
       "phase_skew":    run_phase_skew();
       "calendar_xoff": run_calendar_xoff();
       "model_check":   run_model_check();
+      "lane_ahead":    run_lane_ahead();
       default:         fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/rx_align/rx_align_tb.sv b/tb/rx_align/rx_align_tb.sv
--- a/tb/rx_align/rx_align_tb.sv	2026-12-21 04:17:23.567909841 +0000
+++ b/tb/rx_align/rx_align_tb.sv	2026-12-21 04:20:56.184875597 +0000
@@ -43,6 +43,9 @@
   logic [LANES-1:0]                  lane_locked;
   logic [LANES-1:0]                  rx_mask;
   logic [LANES-1:0]                  align_set;
+  logic [LANES-1:0]                  lane_ahead_clear = '0;
+  logic [LANES-1:0]                  lane_ahead;
+  int                                mfl = 128;
 
   rx_align dut (
     .clk              (clk),
@@ -52,13 +55,16 @@
     .tq_rx_locked     (tq_rx_locked),
     .tq_rx_mask       (tq_rx_mask),
     .tq_rx_mask_valid (tq_rx_mask_valid),
+    .cfg_mfl          (14'(mfl)),
+    .lane_ahead_clear (lane_ahead_clear),
     .tq_rx_rd_en      (tq_rx_rd_en),
     .tq_rx_rd_addr    (tq_rx_rd_addr),
     .row_valid        (row_valid),
     .aligned          (aligned),
     .lane_locked      (lane_locked),
     .rx_mask          (rx_mask),
-    .align_set        (align_set)
+    .align_set        (align_set),
+    .lane_ahead       (lane_ahead)
   );
 
   // ---------------------------------------------------------------------------
@@ -84,7 +90,6 @@
   // 25-in-134 cadence at its own phase and word skew. A lane is locked for
   // the words from lock_word (a synchronization word) up to unlock_word.
 
-  int     mfl    = 128;
   longint origin = 0;
 
   longint delay       [LANES];
@@ -117,6 +122,12 @@
     return units <= 0 ? 0 : (units + WORD - 1) / WORD;
   endfunction
 
+  // Edge at which the lane writes its next first payload word after edge e
+  function automatic longint next_first(int lane, longint e);
+    longint word = word_after(lane, e - 2);
+    return write_edge(lane, (word + mfl - 4) / mfl * mfl + 3);
+  endfunction
+
   function automatic int position(longint word);
     return int'(word % mfl);
   endfunction
@@ -339,6 +350,132 @@
   end
 
   // ---------------------------------------------------------------------------
+  // LANE_AHEAD bits
+  // ---------------------------------------------------------------------------
+  // A case lists in ahead_allowed the lanes that it puts 62 words or more
+  // ahead of the latest enabled lane. Any other bit fails, once per case.
+
+  logic [LANES-1:0] ahead_allowed  = '0;
+  logic             ahead_reported = 1'b0;
+
+  always @(negedge clk) begin
+    if (rst_n && (lane_ahead & ~ahead_allowed) !== '0 && !ahead_reported) begin
+      fail($sformatf("LANE_AHEAD %h, only %h may be set", lane_ahead, ahead_allowed));
+      ahead_reported = 1'b1;
+    end
+  end
+
+  // Edges after which an open round is dropped
+  function automatic longint round_limit(int length);
+    return 43 * length / 16;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // LANE_AHEAD model
+  // ---------------------------------------------------------------------------
+  // The register is predicted from the ports at every edge. The hub sees the
+  // quads' writes through one transport register, so they count one edge
+  // after their write edge. Only the SEARCH state and the search set are
+  // taken from inside the design.
+
+  logic [LANES-1:0] model_write    = '0;
+  logic [LANES-1:0] model_first    = '0;
+  int               model_count    [LANES];
+  longint           model_limit    = 0;
+  logic             round_open     = 1'b0;
+  longint           round_age      = 0;
+  logic [LANES-1:0] round_seen     = '0;
+  logic [LANES-1:0] model_ahead    = '0;
+  logic             model_reported = 1'b0;
+
+  always @(posedge clk) begin
+    automatic logic             searching = dut.state == dut.SEARCH;
+    automatic logic [LANES-1:0] lanes     = dut.member & rx_mask;
+    automatic logic [LANES-1:0] arriving  = model_first & lanes;
+    automatic logic [LANES-1:0] full      = '0;
+    automatic logic [LANES-1:0] set       = '0;
+
+    // Writes since each lane's first payload word
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (!rst_n) model_count[lane] = 0;
+      else if (model_first[lane]) model_count[lane] = 1;
+      else if (model_write[lane] && model_count[lane] > 0 && model_count[lane] < 63) model_count[lane]++;
+      full[lane] = model_count[lane] == 63;
+    end
+
+    // Rounds
+    if (!rst_n || !searching) begin
+      round_open = 1'b0;
+    end else begin
+      if (round_open) begin
+        round_age++;
+        round_seen |= arriving;
+      end else if (arriving != '0) begin
+        round_open = 1'b1;
+        round_age  = 0;
+        round_seen = arriving;
+      end
+      if (round_open && round_age >= model_limit) begin
+        round_open = 1'b0;
+      end else if (round_open && (lanes & ~round_seen) == '0) begin
+        set        = round_seen & full;
+        round_open = 1'b0;
+      end
+    end
+
+    // Register, clear and set at one edge
+    model_ahead = rst_n ? (model_ahead & ~lane_ahead_clear) | set : '0;
+
+    // Transport register and round limit
+    model_write = rst_n ? tq_rx_wr : '0;
+    model_first = rst_n ? tq_rx_wr_first : '0;
+    model_limit = round_limit(mfl);
+  end
+
+  always @(negedge clk) begin
+    if (lane_ahead !== model_ahead && !model_reported) begin
+      fail($sformatf("LANE_AHEAD %h, the rules give %h", lane_ahead, model_ahead));
+      model_reported = 1'b1;
+    end
+  end
+
+  task automatic wait_ahead(int lane, longint timeout, string what);
+    longint start = now;
+    while (!lane_ahead[lane] && now - start < timeout) @(negedge clk);
+    if (lane_ahead !== lane_bit(lane)) begin
+      fail($sformatf("%s: LANE_AHEAD %h, expected %h within %0d edges", what, lane_ahead, lane_bit(lane), timeout));
+    end
+  endtask
+
+  task automatic pulse_clear(logic [LANES-1:0] lanes);
+    lane_ahead_clear = lanes;
+    @(negedge clk);
+    lane_ahead_clear = '0;
+  endtask
+
+  // The clear stands over the close of a round that sets the bit. The bit
+  // must fall at the first edge, rise at the closing edge and fall again at
+  // the next.
+  task automatic clear_over_set(int lane, longint timeout);
+    longint start;
+
+    lane_ahead_clear = ALL_LANES;
+    @(negedge clk);
+    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h one edge after a clear of every bit", lane_ahead));
+
+    start = now;
+    while (!lane_ahead[lane] && now - start < timeout) @(negedge clk);
+    if (lane_ahead !== lane_bit(lane)) begin
+      fail($sformatf("LANE_AHEAD %h with the clear held over a round, expected %h at its close", lane_ahead,
+                     lane_bit(lane)));
+    end else begin
+      @(negedge clk);
+      if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h one edge after a set under a held clear", lane_ahead));
+    end
+    lane_ahead_clear = '0;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Case helpers
   // ---------------------------------------------------------------------------
 
@@ -372,6 +509,11 @@
     wait_edges(4);
     case_name   = name;
     case_title  = title;
+    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h in reset", lane_ahead));
+    lane_ahead_clear = '0;
+    ahead_allowed    = '0;
+    ahead_reported   = 1'b0;
+    model_reported   = 1'b0;
     alias_lane  = -1;
     case_errors = 0;
     case_rows   = 0;
@@ -382,6 +524,12 @@
 
   task automatic end_case(int rows_needed);
     if (case_rows < rows_needed) fail($sformatf("%0d rows checked, at least %0d needed", case_rows, rows_needed));
+    if ((lane_ahead & ~ahead_allowed) !== '0 && !ahead_reported) begin
+      fail($sformatf("LANE_AHEAD %h at the end, only %h may be set", lane_ahead, ahead_allowed));
+    end
+    if (lane_ahead !== model_ahead && !model_reported) begin
+      fail($sformatf("LANE_AHEAD %h at the end, the rules give %h", lane_ahead, model_ahead));
+    end
     $display("CASE %s %s: %s, MFL %0d, %0d rows checked, %0d errors", case_name, case_errors ? "FAIL" : "PASS",
              case_title, mfl, case_rows, case_errors);
     if (case_errors) failed_cases = {failed_cases, " ", case_name};
@@ -512,10 +660,13 @@
 
   // Finding S1: the earliest and the latest lane 62 words apart, less the
   // given delay. Lanes exactly 62 words apart are outside the bound, and the
-  // search must not end, as for a lane further ahead.
+  // search must not end, as for a lane further ahead. Their round lasts 332
+  // or 333 edges, so where that is within the round limit the earliest
+  // lane's LANE_AHEAD bit must be set and no other.
   task automatic case_skew(int length, int earliest, int latest, longint less);
     longint base  = random_below(WORD);
     string  exact = less == 0 ? "_exact" : "";
+    logic   named = less == 0 && 62 * WORD / CYCLE + 1 < round_limit(length);
     longint start;
 
     start_case($sformatf("skew_%0d%s", length, exact),
@@ -523,12 +674,17 @@
     for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(62 * WORD);
     delay[earliest] = base;
     delay[latest]   = base + 62 * WORD - less;
+    if (named) ahead_allowed = lane_bit(earliest);
     lock_lanes(ALL_LANES);
     if (less == 0) begin
       while (tq_rx_locked != ALL_LANES) @(negedge clk);
       start = now;
       while (now - start < metaframes(6) && !aligned) @(negedge clk);
       if (aligned) fail("aligned with lanes exactly 62 words apart");
+      if (named && lane_ahead !== lane_bit(earliest)) begin
+        fail($sformatf("LANE_AHEAD %h with lane %0d exactly 62 words ahead, expected %h", lane_ahead, earliest,
+                       lane_bit(earliest)));
+      end
       end_case(0);
     end else begin
       wait_aligned(1'b1, metaframes(5), "alignment");
@@ -693,8 +849,9 @@
 
   // Finding M5: an enabled lane 70 words ahead of the latest lane at MFL
   // 2048. The search does not end, STATUS bit 0 stays 0 with every lane
-  // locked, RX_MASK keeps its value and ALIGN_SET reads 0. Disabling the lane
-  // at the far end lets the link align without it.
+  // locked, RX_MASK keeps its value, ALIGN_SET reads 0 and LANE_AHEAD names
+  // the lane. Disabling the lane at the far end lets the link align without
+  // it, and the bit stays until it is cleared.
   task automatic case_far_ahead();
     int     far  = 5;
     longint base = 80 * WORD;
@@ -702,6 +859,7 @@
     longint from;
 
     start_case("far_ahead", $sformatf("enabled lane %0d 70 words ahead", far), 2048);
+    ahead_allowed = lane_bit(far);
     for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
     delay[far] = base - 70 * WORD;
     lock_lanes(ALL_LANES);
@@ -712,11 +870,20 @@
     if (lane_locked !== ALL_LANES || rx_mask !== ALL_LANES || align_set !== '0) begin
       fail($sformatf("LANE_LOCK %h, RX_MASK %h, ALIGN_SET %h", lane_locked, rx_mask, align_set));
     end
+    if (lane_ahead !== lane_bit(far)) begin
+      fail($sformatf("LANE_AHEAD %h before the far end disabled lane %0d, expected %h", lane_ahead, far, lane_bit(far)));
+    end
 
     far_end_mask(ALL_LANES & ~lane_bit(far), from);
     wait_mask(ALL_LANES & ~lane_bit(far), "confirmed mask without the lane ahead");
     wait_aligned(1'b1, metaframes(4), "alignment without the lane ahead");
     if (align_set[far]) fail($sformatf("ALIGN_SET keeps lane %0d", far));
+    if (lane_ahead !== lane_bit(far)) fail($sformatf("LANE_AHEAD %h after alignment, expected %h", lane_ahead, lane_bit(far)));
+
+    // Cleared while aligned, the bit must stay clear
+    pulse_clear(lane_bit(far));
+    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h after a clear of lane %0d", lane_ahead, far));
+    ahead_allowed = '0;
     wait_rows(mfl);
     end_case(mfl);
   endtask
@@ -739,6 +906,241 @@
     end_case(mfl);
   endtask
 
+  // A lane 70 words ahead at MFL 256, whose bit is set at every round. A
+  // clear of the other bits leaves it, a clear held over a round's close
+  // loses to the set, and a clear alone clears it.
+  task automatic case_ahead_clear();
+    int     far  = LANES - 4;
+    longint base = 80 * WORD;
+
+    start_case("ahead_clear", $sformatf("clear and set of lane %0d 70 words ahead", far), 256);
+    ahead_allowed = lane_bit(far);
+    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
+    delay[far] = base - 70 * WORD;
+    lock_lanes(ALL_LANES);
+    wait_ahead(far, metaframes(5), "lane 70 words ahead");
+    wait_edges(100);
+    if (lane_ahead !== lane_bit(far)) fail($sformatf("LANE_AHEAD %h 100 edges after its set", lane_ahead));
+
+    pulse_clear(ALL_LANES & ~lane_bit(far));
+    if (lane_ahead !== lane_bit(far)) fail($sformatf("LANE_AHEAD %h after a clear of the other lanes", lane_ahead));
+
+    clear_over_set(far, metaframes(2));
+
+    wait_ahead(far, metaframes(2), "next round after the held clear");
+    wait_edges(10);
+    pulse_clear(lane_bit(far));
+    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h after a clear of lane %0d alone", lane_ahead, far));
+    wait_ahead(far, metaframes(2), "next round after the clear");
+    end_case(0);
+  endtask
+
+  // An enabled lane 70 words ahead and a disabled lane 140 words ahead at
+  // MFL 256. Rounds follow the enabled lanes alone, so the disabled lane is
+  // never named and cannot stretch a round past its limit of 128 words.
+  task automatic case_ahead_disabled();
+    int     far      = 3;
+    int     disabled = LANES - 1;
+    int     last     = LANES / 2;
+    longint base     = 150 * WORD;
+    longint start;
+
+    start_case("ahead_disabled", $sformatf("lane %0d 70 words ahead, disabled lane %0d 140 words ahead", far, disabled),
+               256);
+    ahead_allowed = lane_bit(far);
+    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
+    delay[far]      = base - 70 * WORD;
+    delay[disabled] = base - 140 * WORD;
+    mask_from.push_back(0);
+    mask_value.push_back(ALL_LANES & ~lane_bit(disabled));
+    lock_lanes(ALL_LANES & ~lane_bit(last));
+    wait_mask(ALL_LANES & ~lane_bit(disabled), "confirmed mask");
+    lock_lanes(lane_bit(last));
+    wait_ahead(far, metaframes(4), "enabled lane 70 words ahead");
+    start = now;
+    while (now - start < metaframes(3)) @(negedge clk);
+    if (lane_ahead !== lane_bit(far)) begin
+      fail($sformatf("LANE_AHEAD %h three metaframes on, expected %h", lane_ahead, lane_bit(far)));
+    end
+    end_case(0);
+  endtask
+
+  // Lane 2 ahead of lane N-2 by exactly the round limit at MFL 192, or by
+  // one edge less. Every delay is a whole number of cycles, so the lead is
+  // the same on every word, and the other lanes lie within 300 edges (56
+  // words) of lane N-2. A round that closes at the limit has expired and
+  // sets no bit.
+  task automatic case_round_limit(longint apart);
+    int     early = 2;
+    int     late  = LANES - 2;
+    longint base  = 120 * CYCLE;
+    logic   named = apart < round_limit(192);
+    longint start;
+
+    start_case($sformatf("round_limit_%0d", apart),
+               $sformatf("lane %0d %0d edges ahead of lane %0d", early, apart, late), 192);
+    if (named) ahead_allowed = lane_bit(early);
+    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + CYCLE * (apart - 300 + random_below(300));
+    delay[early] = base;
+    delay[late]  = base + CYCLE * apart;
+    lock_lanes(ALL_LANES);
+    while (tq_rx_locked != ALL_LANES) @(negedge clk);
+    start = now;
+    while (now - start < metaframes(5) && !lane_ahead[early]) @(negedge clk);
+    if (named && lane_ahead !== lane_bit(early)) begin
+      fail($sformatf("LANE_AHEAD %h with a round of %0d edges, expected %h", lane_ahead, apart, lane_bit(early)));
+    end
+    if (aligned) fail($sformatf("aligned with lane %0d %0d edges ahead", early, apart));
+    end_case(0);
+  endtask
+
+  // As ahead_disabled, with bit 3 cleared at each set. The disabled lane
+  // writes its first payload word between rounds, 140 words before the
+  // latest lane, and opens no round, so the next round sets the bit again
+  // one metaframe later.
+  task automatic case_round_disabled();
+    int     far      = 3;
+    int     disabled = LANES - 1;
+    int     last     = LANES / 2;
+    longint base     = 150 * WORD;
+
+    start_case("round_disabled", $sformatf("lane %0d 70 words ahead, cleared, disabled lane %0d 140 words ahead",
+                                           far, disabled), 256);
+    ahead_allowed = lane_bit(far);
+    for (int lane = 0; lane < LANES; lane++) delay[lane] = base + random_below(3 * WORD);
+    delay[far]      = base - 70 * WORD;
+    delay[disabled] = base - 140 * WORD;
+    mask_from.push_back(0);
+    mask_value.push_back(ALL_LANES & ~lane_bit(disabled));
+    lock_lanes(ALL_LANES & ~lane_bit(last));
+    wait_mask(ALL_LANES & ~lane_bit(disabled), "confirmed mask");
+    lock_lanes(lane_bit(last));
+    wait_ahead(far, metaframes(4), "enabled lane 70 words ahead");
+    repeat (3) begin
+      pulse_clear(lane_bit(far));
+      wait_ahead(far, metaframes(1), "next round after a clear");
+    end
+    end_case(0);
+  endtask
+
+  // Lanes 0 to 2 70 words ahead of lanes 3 to 8 at MFL 256, and lanes 9 to
+  // 11 20 words ahead of lanes 0 to 2, so that every round opens with lanes
+  // 9 to 11 and sets the bits of both leading quads. The far end then
+  // disables lane 4. Quad 0 reports the mask first, so the confirmed mask
+  // restarts the search after the first payload words of lanes 9 to 11 and
+  // before those of lanes 0 to 2, with a round open. That round is dropped,
+  // and the round that lanes 0 to 2 open waits for lanes 9 to 11 until it
+  // expires. After a clear no bit may be set before the following round.
+  task automatic case_round_restart();
+    logic [LANES-1:0] leading  = LANES'((1 << LANES_PER_QUAD) - 1);
+    logic [LANES-1:0] furthest = leading << (LANES - LANES_PER_QUAD);
+    int               dropped  = 4;
+    longint           base     = 3 * WORD;
+    longint           from;
+    longint           restart;
+    longint           opening  = NEVER;
+    longint           stale    = NEVER;
+    longint           closing  = 0;
+    longint           start;
+
+    start_case("round_restart", $sformatf("search restarted with a round open, lane %0d disabled", dropped), 256);
+    ahead_allowed = leading | furthest;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (leading[lane])       delay[lane] = base + random_below(2 * WORD);
+      else if (furthest[lane]) delay[lane] = base + (mfl - 20) * WORD + random_below(2 * WORD);
+      else                     delay[lane] = base + 70 * WORD + random_below(2 * WORD);
+    end
+    lock_lanes(ALL_LANES);
+    start = now;
+    while (lane_ahead !== ahead_allowed && now - start < metaframes(4)) @(negedge clk);
+    if (lane_ahead !== ahead_allowed) fail($sformatf("LANE_AHEAD %h before the mask change, expected %h", lane_ahead,
+                                                     ahead_allowed));
+
+    far_end_mask(ALL_LANES & ~lane_bit(dropped), from);
+    wait_mask(ALL_LANES & ~lane_bit(dropped), "confirmed mask without lane 4");
+    restart = now;
+    pulse_clear(ALL_LANES);
+
+    // The restart must fall inside the round
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (leading[lane] && next_first(lane, restart) < opening) opening = next_first(lane, restart);
+      if (furthest[lane] && next_first(lane, restart) < stale) stale = next_first(lane, restart);
+      if (!leading[lane] && !furthest[lane] && lane != dropped && next_first(lane, restart) > closing) begin
+        closing = next_first(lane, restart);
+      end
+    end
+    $display("NOTE restart at edge %0d, first payload words of lanes 0 to 2 from edge %0d, round closing at %0d",
+             restart, opening, closing);
+    if (opening <= restart || stale < closing) begin
+      fail($sformatf("restart at edge %0d not between the first payload words of lanes 9 to 11 and 0 to 2", restart));
+    end
+
+    while (now < closing + 2) @(negedge clk);
+    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h when lanes 3 to 8 end the dropped round", lane_ahead));
+    start = now;
+    while (lane_ahead === '0 && now - start < metaframes(1)) @(negedge clk);
+    if (lane_ahead !== ahead_allowed) begin
+      fail($sformatf("LANE_AHEAD %h at the next round, expected %h", lane_ahead, ahead_allowed));
+    end
+    end_case(0);
+  endtask
+
+  // Lanes 0 to 2 70 words ahead of lanes 9 to 11 and lanes 3 to 8 30 words
+  // ahead at MFL 256, so that each round closes with lanes 9 to 11 and sets
+  // bits 0 to 2. The far end then disables lanes 9 to 11, and quad 3
+  // confirms the mask just before their first payload words, when they are
+  // the only lanes the open round has not seen. The search restarts there
+  // and the round is dropped, so no bit may be set one edge later, when the
+  // round would close on the new mask. A clear is held from the mask change
+  // until the restart, and the link then aligns without lanes 9 to 11.
+  task automatic case_round_masked();
+    logic [LANES-1:0] leading = LANES'((1 << LANES_PER_QUAD) - 1);
+    logic [LANES-1:0] latest  = leading << (LANES - LANES_PER_QUAD);
+    longint           base    = 3 * WORD;
+    longint           from;
+    longint           restart;
+    longint           closing = NEVER;
+    longint           seen    = NEVER;
+    longint           start;
+
+    start_case("round_masked", "lanes not yet seen in a round disabled by a confirmed mask", 256);
+    ahead_allowed = leading;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (latest[lane])       delay[lane] = base + random_below(2 * WORD);
+      else if (leading[lane]) delay[lane] = base + (mfl - 70) * WORD + random_below(2 * WORD);
+      else                    delay[lane] = base + (mfl - 30) * WORD + random_below(2 * WORD);
+    end
+    lock_lanes(ALL_LANES);
+    start = now;
+    while (lane_ahead !== leading && now - start < metaframes(4)) @(negedge clk);
+    if (lane_ahead !== leading) begin
+      fail($sformatf("LANE_AHEAD %h before the mask change, expected %h", lane_ahead, leading));
+    end
+
+    lane_ahead_clear = ALL_LANES;
+    far_end_mask(~latest, from);
+    wait_mask(~latest, "confirmed mask without lanes 9 to 11");
+    restart = now;
+    lane_ahead_clear = '0;
+
+    // Every lane still enabled must have been seen in the open round
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (latest[lane] && next_first(lane, restart) < closing) closing = next_first(lane, restart);
+      if (!latest[lane] && next_first(lane, restart) < seen) seen = next_first(lane, restart);
+    end
+    $display("NOTE restart at edge %0d, first payload words of lanes 9 to 11 from edge %0d", restart, closing);
+    if (seen < closing) begin
+      fail($sformatf("restart at edge %0d not between the first payload words of lanes 3 to 8 and 9 to 11", restart));
+    end
+
+    wait_edges(2);
+    if (lane_ahead !== '0) fail($sformatf("LANE_AHEAD %h after the restart, expected 000", lane_ahead));
+    ahead_allowed = '0;
+    wait_aligned(1'b1, metaframes(4), "alignment without lanes 9 to 11");
+    wait_rows(mfl);
+    end_case(mfl);
+  endtask
+
   initial begin
     $display("RUN rx_align unit bench, %0d lanes", LANES);
     wait_edges(8);
@@ -759,6 +1161,14 @@
     case_disabled_far(-20);
     case_far_ahead();
     case_far_ahead_short();
+    case_skew(2048, 0, LANES - 1, 0);
+    case_ahead_clear();
+    case_ahead_disabled();
+    case_round_limit(round_limit(192) - 1);
+    case_round_limit(round_limit(192));
+    case_round_disabled();
+    case_round_restart();
+    case_round_masked();
 
     if (errors == 0) $display("BENCH PASS");
     else             $display("BENCH FAIL: %0d errors in%s", errors, failed_cases);
