// -----------------------------------------------------------------------------
// scan_shifter.sv : shifts chain patterns and checks every scan_out
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 3
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  localparam int REPORT_LIMIT = 4;

  int length [CHAINS];
  int parity [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // Chain c, bit position p: a hash, so that no chain is a shifted copy of another
  function automatic logic pattern_bit(int chain, int position);
    logic [31:0] mixed;
    mixed = (32'(chain) + 32'd1) * 32'h9E37_79B1 ^ 32'(position) * 32'h85EB_CA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    mixed = mixed * 32'h297A_2D39;
    mixed = mixed ^ (mixed >> 15);
    return mixed[0];
  endfunction

  // Chain list
  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_parity;
    int    found;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL  no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL  cannot open %s", path);
    end
    foreach (length[c]) length[c] = -1;
    found = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || length[chain] >= 0 || chain_length < 1) begin
        $fatal(1, "SCAN FAIL  bad line in %s: chain %0d length %0d", path, chain, chain_length);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity;
      found++;
    end
    if (!$feof(file)) begin
      $fatal(1, "SCAN FAIL  unreadable line in %s after %0d chains", path, found);
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "SCAN FAIL  %s lists %0d chains, the netlist has %0d", path, found, CHAINS);
    end
  endtask

  // Shift and compare
  initial begin
    int   cycles;
    logic expected;
    int   failed;

    $timeformat(-9, 1, " ns", 10);
    done    = 1'b0;
    scan_in = '0;
    read_chains();

    // Every chain is filled once and then read out over its whole length
    cycles = 0;
    foreach (length[c]) begin
      if (2 * length[c] + 32 > cycles) cycles = 2 * length[c] + 32;
    end
    foreach (errors[c]) errors[c] = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          expected = pattern_bit(c, cycle - length[c]) ^ parity[c][0];
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) first_error[c] = cycle - length[c];
            if (errors[c] < REPORT_LIMIT) begin
              $display("%t  chain %0d: bit %0d out is %b, expected %b",
                       $time, c, cycle - length[c], scan_out[c], expected);
            end
            errors[c]++;
          end
        end
        scan_in[c] = pattern_bit(c, cycle);
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0) begin
        $display("SCAN FAIL  chain %0d: %0d of %0d bits wrong, first at bit %0d",
                 c, errors[c], cycles - length[c], first_error[c]);
        failed++;
      end else begin
        $display("chain %0d: length %0d, parity %0d, %0d bits out, all as expected",
                 c, length[c], parity[c], cycles - length[c]);
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL  %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS  %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    done = 1'b1;
  end

endmodule
