// -----------------------------------------------------------------------------
// ahb_slave.sv : AHB-Lite slave, hclk side of register crossing
// -----------------------------------------------------------------------------

module ahb_slave
  import ilkn_pkg::*;
(
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     hrst_n,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // AHB-Lite (haddr[1:0], htrans[0] and the upper write data are not decoded)
  input  logic                     ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic [31:0]              ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  // Crossing to the core domain
  output logic                     reg_req,
  output logic [9:0]               reg_addr,
  output logic                     reg_write,
  output logic [REG_DATA_BITS-1:0] reg_wdata,
  input  logic                     reg_ack,
  input  logic                     reg_error,
  input  logic [31:0]              reg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    REQUEST,
    WAIT_ACK,
    ERROR
  } state_t;

  state_t     state;
  logic       start;
  logic       core_ready;
  logic       ack;
  logic       issue;
  logic       hold_enable;
  logic       hold_clk;
  logic [1:0] held;
  logic       held_start;
  logic       crossing_idle;
  logic       flush;
  logic       load;
  logic [9:0] start_addr;
  logic       start_write;

  // Synchronizers
  // They are not reset with hclk, so that the state of the core side is known
  // in the first cycle after an hclk reset.
  sync_2ff #(.WIDTH(1)) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (reg_ack),
    .q     (ack)
  );

  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Transfers started while the reset synchronizer still holds the slave
  // hresetn is released synchronously to hclk, so a master may start a
  // transfer at either of the two edges before the synchronizer lets go. The
  // start is kept until the first edge out of reset, which takes it up and
  // clears both stages. The reset port clears them at once, so that their
  // power-up state never pulls ahb_hreadyout low while hresetn is low. They
  // stay out of the scan chains, as the reset synchronizers do.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held <= '0;
    end else begin
      held <= {held[0], start} & {2{~hrst_n}};
    end
  end

  assign held_start = |held;

  // Address of a started transfer
  // The address phase lasts one edge, so the address is taken at the start
  // even while the crossing registers are still busy with an earlier access.
  assign crossing_idle = (reg_req == ack);
  assign flush         = ~hrst_n & ~core_ready;
  assign load          = (state == CAPTURE) & crossing_idle;
  assign hold_enable   = start | load | flush;

  clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (start) begin
      start_addr  <= ahb_haddr[11:2];
      start_write <= ahb_hwrite & (ahb_hsize == 3'd2);
    end
  end

  // Crossing holding registers
  // They load only while the crossing is idle, so they stand still from the
  // issue edge until the core has answered, whatever the ratio of the two
  // clocks. An access that follows one interrupted by an hclk reset waits in
  // CAPTURE until the core has answered that request. With both domains seen
  // in reset the held access becomes a read, ahead of the request clear below.
  always_ff @(posedge hold_clk) begin
    if (flush) begin
      reg_write <= 1'b0;
    end else if (load) begin
      reg_addr  <= start_addr;
      reg_write <= start_write;
      reg_wdata <= ahb_hwdata[REG_DATA_BITS-1:0];
    end
  end

  // Crossing request toggle
  // A request is issued one edge after the write data are taken, so that an
  // hresetn assertion that may have disturbed the master's address or data
  // has already stopped the transfer. hresetn alone leaves the toggle as it
  // is. It is cleared only while the slave is in reset and sees the core in
  // reset, as at power-up, and only once the held access is a read. The
  // synchronized view of the core reset lags, so the core may already have
  // left reset and take the clear as a request. It then reads the held
  // address, which changes nothing, and never repeats a write.
  assign issue = hrst_n & core_ready & (state == REQUEST);

  always_ff @(posedge hclk) begin
    if (flush && !reg_write) begin
      reg_req <= 1'b0;
    end else if (issue) begin
      reg_req <= ~reg_req;
    end
  end

  // Transfer control
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state         <= IDLE;
      ahb_hreadyout <= ~(start | held_start);
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (state)
        // A late hresetn release can leave a held start behind, and setting
        // ready here ends that transfer instead of stalling the bus
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (start || held_start) begin
            ahb_hreadyout <= 1'b0;
            if (core_ready) begin
              state <= CAPTURE;
            end else begin
              state     <= ERROR;
              ahb_hresp <= 1'b1;
            end
          end else begin
            ahb_hreadyout <= 1'b1;
          end
        end

        // Wait here while a request issued before an hclk reset is still
        // unanswered
        CAPTURE: begin
          if (!core_ready) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (crossing_idle) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= WAIT_ACK;
          end
        end

        // Only the answer ends the wait, so no answer is ever left over for
        // the next request. reg_error and reg_rdata changed with reg_ack and
        // have been stable since before the synchronizer took it.
        WAIT_ACK: begin
          if (crossing_idle) begin
            if (reg_error) begin
              state     <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= IDLE;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata    <= reg_rdata;
            end
          end
        end

        // Second cycle of the two-cycle ERROR response
        default: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
