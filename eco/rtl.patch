diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-20 22:08:58.768422997 +0000
+++ b/rtl/csr.sv	2026-12-20 23:07:11.919082497 +0000
@@ -31,6 +31,8 @@
   input  logic [NUM_LANES-1:0]          align_set,
   input  logic [NUM_CHANNELS-1:0]       far_xon,
   input  logic [FAIL_COUNT_BITS-1:0] crc24_fail_count,
+  input  logic [NUM_LANES-1:0]          lane_ahead,
+  output logic [NUM_LANES-1:0]          lane_ahead_clear,
 
   // Lane counters in the quads
   output logic [5:0]                    tq_cnt_addr,
@@ -53,6 +55,7 @@
   localparam logic [9:0]  WORD_CRC24_ERRORS  = 10'h009;
   localparam logic [9:0]  WORD_COUNTER_CLEAR = 10'h00A;
   localparam logic [9:0]  WORD_ALIGN_SET     = 10'h00B;
+  localparam logic [9:0]  WORD_LANE_AHEAD    = 10'h00C;
   localparam logic [9:0]  WORD_COUNTER_BASE  = 10'h040;
   localparam int          COUNTERS_PER_LANE  = 5;
   localparam logic [31:0] ID_VALUE           = 32'h494C_4B4E;
@@ -113,16 +116,21 @@
     .gated_clk   (access_clk)
   );
 
-  logic [31:0] read_value;
-
+  logic [31:0]          read_value;
+  logic                 lane_ahead_hit;
+  logic [NUM_LANES-1:0] lane_ahead_read;
+
+  // LANE_AHEAD is ORed into the read data at the register's input, after
+  // the lane counter path through read_value. Its term is zero outside the
+  // last cycle of a LANE_AHEAD read.
   always_ff @(posedge access_clk) begin
     if (start) begin
       word  <= reg_addr;
       write <= reg_write;
       wdata <= reg_wdata;
     end
-    if (done) begin
-      reg_rdata <= write ? '0 : read_value;
+    if (done || lane_ahead_hit) begin
+      reg_rdata <= (done ? (write ? '0 : read_value) : reg_rdata) | 32'(lane_ahead_read);
     end
   end
 
@@ -143,6 +151,21 @@
   assign write_done     = done & write;
 
   // ---------------------------------------------------------------------------
+  // LANE_AHEAD clear and read
+  // ---------------------------------------------------------------------------
+  assign lane_ahead_clear = {NUM_LANES{write_done & (word == WORD_LANE_AHEAD)}} & wdata[NUM_LANES-1:0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lane_ahead_hit <= 1'b0;
+    end else begin
+      lane_ahead_hit <= busy & (count == ACCESS_LAST - 3'd1) & ~write & (word == WORD_LANE_AHEAD);
+    end
+  end
+
+  assign lane_ahead_read = {NUM_LANES{lane_ahead_hit}} & lane_ahead;
+
+  // ---------------------------------------------------------------------------
   // Lane counter read
   // ---------------------------------------------------------------------------
   logic [QUAD_BITS-1:0] counter_quad;
diff -ru a/rtl/ilkn_top.sv b/rtl/ilkn_top.sv
--- a/rtl/ilkn_top.sv	2026-12-20 22:08:58.768661564 +0000
+++ b/rtl/ilkn_top.sv	2026-12-20 22:08:59.031898132 +0000
@@ -132,6 +132,8 @@
   logic [NUM_LANES-1:0]          align_set;
   logic [NUM_CHANNELS-1:0]       far_xon;
   logic [FAIL_COUNT_BITS-1:0]    crc24_fail_count;
+  logic [NUM_LANES-1:0]          lane_ahead;
+  logic [NUM_LANES-1:0]          lane_ahead_clear;
 
   csr u_csr (
     .clk               (core_clk),
@@ -154,6 +156,8 @@
     .align_set         (align_set),
     .far_xon           (far_xon),
     .crc24_fail_count  (crc24_fail_count),
+    .lane_ahead        (lane_ahead),
+    .lane_ahead_clear  (lane_ahead_clear),
     .tq_cnt_addr       (tq_cnt_addr),
     .tq_cnt_clear      (tq_cnt_clear),
     .tq_cnt_data       (tq_cnt_data)
@@ -221,6 +225,8 @@
     .tq_rx_mask_valid (tq_rx_mask_valid),
     .tq_rx_rd_en      (tq_rx_rd_en),
     .tq_rx_rd_addr    (tq_rx_rd_addr),
+    .cfg_mfl          (cfg_mfl),
+    .lane_ahead_clear (lane_ahead_clear),
     .us_rx_valid      (us_rx_valid),
     .us_rx_data       (us_rx_data),
     .us_rx_chan       (us_rx_chan),
@@ -233,7 +239,8 @@
     .rx_mask          (rx_mask),
     .align_set        (align_set),
     .far_xon          (far_xon),
-    .crc24_fail_count (crc24_fail_count)
+    .crc24_fail_count (crc24_fail_count),
+    .lane_ahead       (lane_ahead)
   );
 
   // Link status sent in the diagnostic words
diff -ru a/rtl/rx_align.sv b/rtl/rx_align.sv
--- a/rtl/rx_align.sv	2026-12-20 22:08:58.768835921 +0000
+++ b/rtl/rx_align.sv	2026-12-20 23:52:18.680056248 +0000
@@ -15,6 +15,10 @@
   input  logic [NUM_QUADS*NUM_LANES-1:0]        tq_rx_mask,
   input  logic [NUM_QUADS-1:0]                  tq_rx_mask_valid,
 
+  // Metaframe length and LANE_AHEAD clears from the registers
+  input  logic [13:0]                           cfg_mfl,
+  input  logic [NUM_LANES-1:0]                  lane_ahead_clear,
+
   // Row reads
   output logic [NUM_LANES-1:0]                  tq_rx_rd_en,
   output logic [NUM_QUADS*DESKEW_ADDR_BITS-1:0] tq_rx_rd_addr,
@@ -24,7 +28,8 @@
   output logic                                  aligned,
   output logic [NUM_LANES-1:0]                  lane_locked,
   output logic [NUM_LANES-1:0]                  rx_mask,
-  output logic [NUM_LANES-1:0]                  align_set
+  output logic [NUM_LANES-1:0]                  align_set,
+  output logic [NUM_LANES-1:0]                  lane_ahead
 );
 
   localparam int                    COUNT_BITS  = 6;
@@ -307,6 +312,74 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Lanes ahead of the skew tolerance
+  // ---------------------------------------------------------------------------
+  // First payload words are grouped into rounds, each closed once every
+  // candidate has written one. A lane whose count is full when its round
+  // closes is 62 words or more ahead of the round's latest lane. A round
+  // still open after half a metaframe did not start after the largest gap
+  // between the lanes, so it is dropped. Half a metaframe is 2.68 x MF_LEN
+  // cycles, taken as 43/16 x MF_LEN. The limit is registered, because MF_LEN
+  // comes from the registers at the far end of the block.
+  localparam int ROUND_BITS = 15;
+
+  logic [ROUND_BITS-1:0] round_limit;
+
+  always_ff @(posedge clk) begin
+    round_limit <= {cfg_mfl, 1'b0} + ROUND_BITS'(cfg_mfl[13:1]) + ROUND_BITS'(cfg_mfl[13:3])
+                 + ROUND_BITS'(cfg_mfl[13:4]);
+  end
+
+  logic                  searching;
+  logic                  round_open;
+  logic [NUM_LANES-1:0]  round_seen;
+  logic [ROUND_BITS-1:0] round_cycles;
+  logic [NUM_LANES-1:0]  round_first;
+  logic [NUM_LANES-1:0]  round_seen_next;
+  logic [NUM_LANES-1:0]  round_filled;
+  logic                  round_closing;
+  logic                  round_expired;
+  logic [NUM_LANES-1:0]  lane_ahead_set;
+
+  assign searching       = state == SEARCH;
+  assign round_first     = first & candidate;
+  assign round_seen_next = round_seen | round_first;
+  assign round_closing   = (round_open | (|round_first)) & ((round_seen_next & candidate) == candidate);
+  assign round_expired   = round_open & (round_cycles >= round_limit);
+
+  // A seen lane's count is full after this edge if it is full and does not
+  // restart, or if it writes its 63rd word now
+  always_comb begin
+    for (int l = 0; l < NUM_LANES; l++) begin
+      round_filled[l] = round_open & round_seen[l] & candidate[l]
+                      & ((full[l] & ~first[l]) | (write[l] & (count[l] == COUNT_FULL - COUNT_BITS'(1))));
+    end
+  end
+
+  assign lane_ahead_set = (searching & round_closing & ~round_expired) ? round_filled : '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !searching || round_closing || round_expired) begin
+      round_open   <= 1'b0;
+      round_seen   <= '0;
+      round_cycles <= '0;
+    end else if (round_open || (|round_first)) begin
+      round_open   <= 1'b1;
+      round_seen   <= round_seen_next;
+      round_cycles <= round_cycles + ROUND_BITS'(1);
+    end
+  end
+
+  // A set wins over a clear of the same bit at one edge
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lane_ahead <= '0;
+    end else begin
+      lane_ahead <= (lane_ahead & ~lane_ahead_clear) | lane_ahead_set;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Row reads
   // ---------------------------------------------------------------------------
diff -ru a/rtl/rx_path.sv b/rtl/rx_path.sv
--- a/rtl/rx_path.sv	2026-12-20 22:08:58.769159056 +0000
+++ b/rtl/rx_path.sv	2026-12-20 22:08:59.031739625 +0000
@@ -19,6 +19,10 @@
   output logic [NUM_LANES-1:0]                    tq_rx_rd_en,
   output logic [NUM_QUADS*DESKEW_ADDR_BITS-1:0]   tq_rx_rd_addr,
 
+  // Registers
+  input  logic [13:0]                             cfg_mfl,
+  input  logic [NUM_LANES-1:0]                    lane_ahead_clear,
+
   // Receive user bus
   output logic [SEGMENTS-1:0]                     us_rx_valid,
   output logic [SEGMENTS*64-1:0]                  us_rx_data,
@@ -34,7 +38,8 @@
   output logic [NUM_LANES-1:0]                    rx_mask,
   output logic [NUM_LANES-1:0]                    align_set,
   output logic [NUM_CHANNELS-1:0]                 far_xon,
-  output logic [FAIL_COUNT_BITS-1:0]              crc24_fail_count
+  output logic [FAIL_COUNT_BITS-1:0]              crc24_fail_count,
+  output logic [NUM_LANES-1:0]                    lane_ahead
 );
 
   logic [SEGMENTS-1:0]    row_valid;
@@ -52,11 +57,14 @@
     .tq_rx_mask_valid (tq_rx_mask_valid),
     .tq_rx_rd_en      (tq_rx_rd_en),
     .tq_rx_rd_addr    (tq_rx_rd_addr),
+    .cfg_mfl          (cfg_mfl),
+    .lane_ahead_clear (lane_ahead_clear),
     .row_valid        (row_valid),
     .aligned          (aligned),
     .lane_locked      (lane_locked),
     .rx_mask          (rx_mask),
-    .align_set        (align_set)
+    .align_set        (align_set),
+    .lane_ahead       (lane_ahead)
   );
 
   rx_destripe u_destripe (
