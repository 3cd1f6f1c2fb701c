// Reset unknown-state harness

`timescale 1ns/1ps

module reset_xcheck_tb;

  import reset_xcheck_plan::*;

  // Clocks with aligned rising edges
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    #(CLK_PERIOD_NS / 2);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2);
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2);
    end
  end

  initial begin
    #(CLK_PERIOD_NS / 2);
    forever begin
      axi_clk = 1'b1;
      #(AXI_PERIOD_NS / 2);
      axi_clk = 1'b0;
      #(AXI_PERIOD_NS / 2);
    end
  end

  // Resets, low from the start
  logic rst_n = SKIP_CLK_RESET;
  logic axi_rst_n = SKIP_AXI_RESET || !AXI_RESET_USED;
  logic [CONTROLS-1:0] control;

  reset_xcheck_design level (
    .clk      (clk),
    .axi_clk  (axi_clk),
    .rst_n    (rst_n),
    .axi_rst_n(axi_rst_n),
    .control  (control)
  );

  // Release each reset a quarter period after its last cycle
  initial begin
    if (SKIP_CLK_RESET) begin
      $display("reset: rst_n never asserted");
    end else begin
      repeat (RESET_CYCLES) @(posedge clk);
      #(CLK_PERIOD_NS / 4);
      rst_n = 1'b1;
      $display("reset: rst_n released at %0.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);
    end
  end

  initial begin
    if (!AXI_RESET_USED) begin
      $display("reset: the level has no axi_rst_n");
    end else if (SKIP_AXI_RESET) begin
      $display("reset: axi_rst_n never asserted");
    end else begin
      repeat (RESET_CYCLES) @(posedge axi_clk);
      #(CLK_PERIOD_NS / 4);
      axi_rst_n = 1'b1;
      $display("reset: axi_rst_n released at %0.3f ns after %0d axi_clk cycles", $realtime, RESET_CYCLES);
    end
  end

  // Check every control output at each falling clk edge from the release of rst_n on
  // Each reset takes hold within three edges of its own clock, so after the eight
  // clk cycles of rst_n the axi_clk domain is already in reset too.
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];

  initial begin
    bit passed;
    int failing;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4);
    $display("reset: checking %0d control output bits for %0d clk cycles", CONTROLS, CHECK_CYCLES);
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      first_unknown[bit_index] = -1;
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          unknown_cycles[bit_index]++;
          if (first_unknown[bit_index] < 0) begin
            first_unknown[bit_index] = cycle;
          end
        end
      end
    end

    // Report each control output
    failing = 0;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      $display("output %s value %b unknown_cycles %0d first_unknown %0d",
               CONTROL_NAMES[bit_index], control[bit_index], unknown_cycles[bit_index], first_unknown[bit_index]);
      if (unknown_cycles[bit_index] != 0) begin
        failing++;
      end
    end
    passed = failing == 0;
    $display("RESET XCHECK %s: %0d of %0d control output bits unknown after reset", passed ? "PASS" : "FAIL",
             failing, CONTROLS);
    $finish;
  end

endmodule
