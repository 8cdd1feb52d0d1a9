// -----------------------------------------------------------------------------
// ahb_slave.sv : AHB-Lite slave, hclk side of register crossing
// -----------------------------------------------------------------------------

module ahb_slave
  import ilkn_pkg::*;
(
  input  logic                     hclk,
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
  input  logic [31:0]              reg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    ERROR
  } state_t;

  state_t state;
  logic   start;
  logic   core_ready;
  logic   ack;
  logic   hold_enable;
  logic   hold_clk;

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

  // Address and data holding registers
  assign hold_enable = start | (state == REQUEST);

  clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (start) begin
      reg_addr  <= ahb_haddr[11:2];
      reg_write <= ahb_hwrite & (ahb_hsize == 3'd2);
    end
    if (state == REQUEST) begin
      reg_wdata <= ahb_hwdata[REG_DATA_BITS-1:0];
    end
  end

  // Transfer control
  // A new request waits for the acknowledge of the previous one to fall, so the
  // four-phase handshake also recovers from an hclk reset in mid-access.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state         <= IDLE;
      reg_req       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (start) begin
            ahb_hreadyout <= 1'b0;
            if (core_ready) begin
              state <= REQUEST;
            end else begin
              state     <= ERROR;
              ahb_hresp <= 1'b1;
            end
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!ack) begin
            state   <= WAIT_ACK;
            reg_req <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (!core_ready) begin
            state     <= ERROR;
            reg_req   <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (ack) begin
            state         <= IDLE;
            reg_req       <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= reg_rdata;
          end
        end

        // Second cycle of the two-cycle ERROR response
        ERROR: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
