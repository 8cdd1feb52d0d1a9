// -----------------------------------------------------------------------------
// ahb_master.sv : AHB-Lite master for register accesses
// -----------------------------------------------------------------------------

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          errors
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Slave outputs as they stand in the second half of each cycle
  logic        ready_before;
  logic        resp_before;
  logic [31:0] rdata_before;

  // hclk edges from the address phase to the end of the data phase
  int          completion_limit;
  int          last_cycles;

  // Transfers of a back-to-back sequence, filled in by the caller
  localparam int SEQUENCE_MAX = 8;
  logic        sequence_write   [SEQUENCE_MAX];
  logic [11:0] sequence_address [SEQUENCE_MAX];
  logic [31:0] sequence_wdata   [SEQUENCE_MAX];
  logic [31:0] sequence_rdata   [SEQUENCE_MAX];
  logic        sequence_error   [SEQUENCE_MAX];
  int          sequence_cycles  [SEQUENCE_MAX];

  // Bus value of hwdata in the data phase of a read, which the slave must
  // ignore
  logic [31:0] read_hwdata = '0;

  // With a shared bus, hready comes from this slave only in its own data
  // phase, and from the other slaves, which are always ready, otherwise
  logic shared_bus = 1'b0;
  logic data_phase = 1'b0;
  logic sel_before;

  assign hready = shared_bus && !data_phase ? 1'b1 : hreadyout;

  always @(negedge hclk) begin
    ready_before = hready;
    resp_before  = hresp;
    rdata_before = hrdata;
    sel_before   = hsel;
  end

  always @(posedge hclk) begin
    if (hresetn && ready_before) data_phase <= sel_before;
  end

  // The master's own flops clear as soon as hresetn falls, so no address
  // phase is ever presented while the bus is in reset
  always @(negedge hresetn) begin
    hsel       = 1'b0;
    htrans     = IDLE;
    data_phase = 1'b0;
  end

  initial begin
    errors           = 0;
    completion_limit = 10;
    last_cycles      = 0;
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns AHB: %s", $realtime, message);
  endtask

  task automatic go_idle();
    hsel   <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    hsize  <= 3'd2;
  endtask

  // Starts at once, so the caller places the address phase: call it just
  // after a rising edge of hclk. Returns just after the edge that ends the
  // data phase.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output logic error,
                        output logic aborted);
    int wait_cycles = 0;
    logic error_first = 1'b0;

    aborted = 1'b0;
    error   = 1'b0;
    rdata   = '0;
    hsel   <= 1'b1;
    htrans <= NONSEQ;
    haddr  <= address;
    hwrite <= write;
    hsize  <= size;

    // Address phase
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        go_idle();
        return;
      end
    end while (!ready_before);
    go_idle();
    hwdata <= write ? wdata : read_hwdata;

    // Data phase
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (!ready_before && resp_before) error_first = 1'b1;
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail($sformatf("no response at address %03h", address));
        return;
      end
    end while (!ready_before);

    rdata       = rdata_before;
    error       = resp_before;
    last_cycles = wait_cycles;
    if (wait_cycles > completion_limit) begin
      fail($sformatf("access to %03h took %0d hclk cycles, limit %0d", address, wait_cycles, completion_limit));
    end
    if (error && !error_first) fail($sformatf("ERROR response at %03h without its first cycle", address));
  endtask

  // Transfers 0 to count-1 of the sequence arrays without idle cycles: the
  // address phase of each overlaps the data phase of the one before. Starts
  // at once like access, and returns just after the last data phase, or when
  // hresetn is seen low.
  task automatic run_sequence(int count, output logic aborted);
    int address_index = 0;
    int data_index    = -1;

    aborted = 1'b0;
    hsel   <= 1'b1;
    htrans <= NONSEQ;
    haddr  <= sequence_address[0];
    hwrite <= sequence_write[0];
    hsize  <= 3'd2;

    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        go_idle();
        return;
      end
      if (data_index >= 0) sequence_cycles[data_index]++;
      if (ready_before) begin

        // Data phase ends, next address phase sampled
        if (data_index >= 0) begin
          sequence_rdata[data_index] = rdata_before;
          sequence_error[data_index] = resp_before;
          if (sequence_cycles[data_index] > completion_limit) begin
            fail($sformatf("transfer %0d of a sequence took %0d hclk cycles, limit %0d",
                           data_index, sequence_cycles[data_index], completion_limit));
          end
        end
        data_index = address_index < count ? address_index : -1;
        if (data_index < 0) return;
        sequence_cycles[data_index] = 0;
        sequence_error[data_index]  = 1'b0;
        sequence_rdata[data_index]  = '0;
        hwdata <= sequence_write[data_index] ? sequence_wdata[data_index] : read_hwdata;

        address_index++;
        if (address_index < count) begin
          haddr  <= sequence_address[address_index];
          hwrite <= sequence_write[address_index];
        end else begin
          go_idle();
        end
      end else if (data_index >= 0 && sequence_cycles[data_index] > 400) begin
        fail($sformatf("no response to transfer %0d of a sequence", data_index));
        go_idle();
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register accesses that must complete with OKAY
  // ---------------------------------------------------------------------------

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    logic        aborted;
    @(posedge hclk);
    access(1'b1, address, data, 3'd2, unused, error, aborted);
    if (error) fail($sformatf("write %08h to %03h completed with ERROR", data, address));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    @(posedge hclk);
    access(1'b0, address, 32'd0, 3'd2, data, error, aborted);
    if (error) fail($sformatf("read of %03h completed with ERROR", address));
  endtask

  task automatic expect_value(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

endmodule
