// Reset synchronizer with scan bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Plain flops, so that assertion is synchronous as well as release
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst = test_mode ? ~rst_n_in : ~second_stage;

endmodule
