// Scan shift checker

module scan_checker #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 4096
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Shift clock of 100 MHz
  localparam time HALF_PERIOD = 5ns;
  localparam time SAMPLE_LEAD = 1ns;
  localparam int EXTRA_CYCLES = 100;

  int unsigned length [CHAINS];
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  int unsigned checked [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned first_error [CHAINS];
  int unsigned longest;
  int unsigned cycles;
  int unsigned total_errors;
  logic expected;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // Read each chain's length in flops from +length_N
  initial begin
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", n), length[n])) begin
        $display("SCAN FAIL: no +length_%0d given", n);
        $finish;
      end
      if (length[n] > longest) begin
        longest = length[n];
      end
      state[n] = 32'h1 + n * 32'h9e3779b9;
      checked[n] = 0;
      errors[n] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("Shifting %0d cycles through %0d chains of up to %0d flops", cycles, CHAINS, longest);

    // Drive each bit in the low phase and sample just before the next rising edge. Every QN-only
    // scan flop inverts, so a chain of odd length returns the pattern inverted.
    scan_in = '0;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int n = 0; n < CHAINS; n++) begin
        state[n] = {state[n][30:0], state[n][31] ^ state[n][21] ^ state[n][1] ^ state[n][0]};
        sent[n][cycle] = state[n][0];
        scan_in[n] = state[n][0];
      end
      #(HALF_PERIOD - SAMPLE_LEAD);
      for (int n = 0; n < CHAINS; n++) begin
        if (cycle >= length[n]) begin
          expected = sent[n][cycle - length[n]] ^ length[n][0];
          if (scan_out[n] !== expected) begin
            if (errors[n] == 0) begin
              first_error[n] = cycle;
            end
            errors[n]++;
          end
          checked[n]++;
        end
      end
      if (cycle % 250 == 0) begin
        total_errors = 0;
        for (int n = 0; n < CHAINS; n++) begin
          total_errors += errors[n];
        end
        $display("cycle %0d of %0d, %0d mismatches so far", cycle, cycles, total_errors);
      end
    end

    // Report each chain
    total_errors = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (errors[n] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", n, length[n], checked[n]);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d", n, length[n], errors[n], checked[n], first_error[n]);
      end
      total_errors += errors[n];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d bits wrong", total_errors);
    end
    $finish;
  end

endmodule
