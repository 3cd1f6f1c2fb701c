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

  // scan test drives the reset straight from the pin
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
