// -----------------------------------------------------------------------------
// sched_buf.sv : scheduler and first channel buffer macro, for mutant proofs
// -----------------------------------------------------------------------------

// The scheduler reads word 0 of each beat from its macro, as in chan_buf.
// Words 1 to 3, the head sideband and every input that tx_ingress and the
// framer drive inside tx_path are free here, so a proof on this module holds
// for any contents of the other macros and for any traffic.
module sched_buf
  import ilkn_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_CHANNELS-1:0]             far_xon,
  input  logic                                in_valid,
  input  logic [SEGMENTS*64-1:0]              in_data,
  input  logic                                in_sop,
  input  logic                                in_eop,
  input  logic [4:0]                          in_bytes,
  input  logic                                in_err,
  input  logic [2:0]                          in_chan,
  input  logic [NUM_CHANNELS-1:0][4:0]        wr_ptr,
  input  logic [NUM_CHANNELS-1:0][7:0]        head_side,
  input  logic                                wr_en,
  input  logic [6:0]                          wr_addr,
  input  logic [63:0]                         wr_word,
  input  logic [(SEGMENTS-1)*64-1:0]          rd_upper,
  input  logic [3:0]                          queue_words,
  input  logic [2:0]                          group_size,
  input  logic [2:0]                          group_size_next,
  output logic                                bypass,
  output logic [NUM_CHANNELS-1:0][4:0]        rd_ptr,
  output logic [NUM_CHANNELS-1:0][3:0]        head_slot,
  output logic                                rd_en,
  output logic [6:0]                          rd_addr,
  output logic                                beat_valid,
  output logic [SEGMENTS*64-1:0]              beat_data,
  output logic [2:0]                          beat_words,
  output logic                                beat_first,
  output logic                                beat_sop,
  output logic                                beat_eop,
  output logic                                beat_err,
  output logic [2:0]                          beat_bytes,
  output logic [2:0]                          beat_chan
);

  logic [63:0] rd_word;

  sram_2p_128x64 u_sram (
    .clk   (clk),
    .wen   (wr_en),
    .waddr (wr_addr),
    .wdata (wr_word),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_word)
  );

  tx_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .far_xon         (far_xon),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_bytes        (in_bytes),
    .in_err          (in_err),
    .in_chan         (in_chan),
    .bypass          (bypass),
    .wr_ptr          (wr_ptr),
    .rd_ptr          (rd_ptr),
    .head_slot       (head_slot),
    .head_side       (head_side),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         ({rd_upper, rd_word}),
    .queue_words     (queue_words),
    .group_size      (group_size),
    .group_size_next (group_size_next),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_words      (beat_words),
    .beat_first      (beat_first),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_err        (beat_err),
    .beat_bytes      (beat_bytes),
    .beat_chan       (beat_chan)
  );

endmodule
