// ============================================================================
// scan_shift_tb.sv: shift test through every scan chain
// ============================================================================

module scan_shift_tb #(
  parameter int LENGTH0 = 1,
  parameter int LENGTH1 = 1,
  parameter int LENGTH2 = 1,
  parameter int LENGTH3 = 1,
  parameter int PATTERN = 512
);

  localparam int CHAINS  = 4;
  localparam int LONGEST = LENGTH0 > LENGTH1 ? (LENGTH0 > LENGTH2 ? (LENGTH0 > LENGTH3 ? LENGTH0 : LENGTH3)
                                                                  : (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3))
                                             : (LENGTH1 > LENGTH2 ? (LENGTH1 > LENGTH3 ? LENGTH1 : LENGTH3)
                                                                  : (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3));
  localparam int CYCLES  = LONGEST + PATTERN;
  localparam int FLUSH   = 16;

  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  // Only the scan ports are driven: the other inputs float low, which holds
  // the functional clocks still and the raw resets asserted, and test_mode
  // keeps every synchronized reset released.
  `SCAN_TOP dut (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 100 MHz scan clock
  always #5 scan_clk = ~scan_clk;

  // Expected output of a chain at a cycle: each flop inverts through QN
  function automatic bit expected(int chain, int cycle);
    return sent[chain][cycle - lengths[chain]] ^ lengths[chain][0];
  endfunction

  // First delay and polarity at which the output follows the input, for the
  // failure message
  function automatic string emerges(int chain);
    for (int delay = 1; delay < CYCLES - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          match = seen[chain][cycle] == (sent[chain][cycle - delay] ^ polarity[0]);
        end
        if (match) begin
          return $sformatf("pattern emerges after %0d cycles, %0s", delay, polarity ? "inverted" : "true");
        end
      end
    end
    return "pattern never emerges";
  endfunction

  initial begin
    logic [31:0] lfsr [CHAINS];
    int failures;

    lengths = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3};
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_2468 + 32'(chain) * 32'h1111_1111;
    end

    // Drive on the falling edge, sample just before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        if (cycle < FLUSH) begin
          value = cycle[1];
        end else begin
          value = lfsr[chain][31];
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        end
        scan_in[chain] = value;
        sent[chain][cycle] = value;
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // Every bit after the chain length must be the input, inverted per flop
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int cycle = lengths[chain]; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] != expected(chain, cycle)) begin
          wrong++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      $display("SCAN chain %0d length %0d: %0d bits checked, %0d wrong%s", chain, lengths[chain],
               CYCLES - lengths[chain], wrong,
               wrong ? $sformatf(" (first at cycle %0d; %0s)", first, emerges(chain)) : "");
      if (wrong) begin
        failures++;
      end
    end
    $display("SCAN %0s: %0d of %0d chains shift", failures ? "FAIL" : "PASS", CHAINS - failures, CHAINS);
    $finish;
  end

endmodule
