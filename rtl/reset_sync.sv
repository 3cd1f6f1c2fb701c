// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // both stages sample the pin; no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage  <= reset_in_n;
    second_stage <= first_stage;
  end

  // Hold the reset inactive in scan test
  // A bypass from the pin would be a second path from the raw reset past the
  // synchronizer, and synthesis built it with a consensus term that case
  // analysis on test_mode cannot block. Shift and capture then run without
  // resets, and the reset logic of the registers is left to simulation.
  assign reset_out_n = second_stage | test_mode;

endmodule
