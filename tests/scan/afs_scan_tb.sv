`timescale 1ns/1ps

module afs_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHECKED_BITS = 200;
  localparam int DEPTH = LONGEST + CHECKED_BITS;

  logic             shift_clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

  bit pattern [CHAINS][DEPTH];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int failed;
    failed = 0;

    // a random stream per chain, with a run of ones and a run of zeros at the start
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < DEPTH; bit_index++) begin
        pattern[chain][bit_index] = bit_index < 8 ? 1'b1 : bit_index < 16 ? 1'b0 : 1'($urandom);
      end
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Bit t enters at edge t and leaves the last flop at edge t + length - 1, so it is read
    // at scan_out before edge t + length.
    for (int cycle = 0; cycle < DEPTH; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        logic seen;
        sent = cycle - CHAIN_LENGTH[chain];
        if (sent >= 0 && checked[chain] < CHECKED_BITS) begin
          expected = pattern[chain][sent] ^ 1'(CHAIN_INVERTED[chain]);
          seen = scan_out[CHAIN_OUT[chain]];
          checked[chain]++;
          if (seen !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: bit %0d read %b at scan_out[%0d], expected %b", chain, sent, seen,
                       CHAIN_OUT[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[CHAIN_IN[chain]] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] < CHECKED_BITS) failed++;
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
