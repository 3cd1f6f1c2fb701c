// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_plan::*;

  // Shift clocks
  // Shift runs at 200 MHz. axi_clk runs at half that rate with rising edges
  // aligned, so a chain that holds a flop of the other clock drops or repeats bits.
  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 2);
    forever begin
      axi_clk = ~axi_clk;
      #(PERIOD_NS);
    end
  end

  // Level under test
  scan_shift_design level (
    .clk     (clk),
    .axi_clk (axi_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Streams and counts
  bit stream [CHAINS][MOST_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_failure [CHAINS];

  // Fill each chain's stream from its own xorshift generator
  function automatic void fill_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = SEED * 32'h9E3779B9 + (chain + 1) * 32'h85EBCA6B;
      for (int cycle = 0; cycle < MOST_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[7];
      end
      first_failure[chain] = -1;
    end
  endfunction

  // Compare one chain's output after shift edge number cycle
  // Bit k enters before edge k, so edge k shows bit k - length + 1 at the output.
  function automatic void check(int chain, int cycle);
    bit expected;
    if (cycle < LENGTH[chain] - 1) begin
      return;
    end
    expected = stream[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];
    compared[chain]++;
    if ($isunknown(scan_out[chain])) begin
      unknown[chain]++;
    end else if (scan_out[chain] != expected) begin
      mismatches[chain]++;
    end else begin
      return;
    end
    if (first_failure[chain] < 0) begin
      first_failure[chain] = cycle;
    end
  endfunction

  // Shift every chain of one clock, a quarter period after each rising edge
  task automatic shift(bit axi_domain, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_AXI_CLOCK[chain] == axi_domain) begin
          scan_in[chain] = stream[chain][cycle];
        end
      end
      if (axi_domain) begin
        @(posedge axi_clk);
      end else begin
        @(posedge clk);
      end
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_AXI_CLOCK[chain] == axi_domain) begin
          check(chain, cycle);
        end
      end
      if (!axi_domain && cycle % 1000 == 999) begin
        $display("shift: %0d of %0d clk cycles at %0.0f ns", cycle + 1, cycles, $realtime);
      end
    end
  endtask

  // Run both clocks, then report each chain
  initial begin
    bit passed;
    fill_streams();
    $display("shift: %0d chains, %0d clk cycles and %0d axi_clk cycles", CHAINS, CLK_CYCLES, AXI_CYCLES);
    fork
      shift(1'b0, CLK_CYCLES);
      shift(1'b1, AXI_CYCLES);
    join
    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d clock %s length %0d parity %s compared %0d mismatches %0d unknown %0d first_failure %0d",
               chain, ON_AXI_CLOCK[chain] ? "axi_clk" : "clk", LENGTH[chain], INVERTED[chain] ? "odd" : "even",
               compared[chain], mismatches[chain], unknown[chain], first_failure[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] == 0) begin
        passed = 1'b0;
      end
    end
    $display("SCAN SHIFT %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
