// West-to-east pass-through, two register stages
module pass_pipe (
  input  logic         clk,
  input  logic [511:0] pt_in,
  output logic [511:0] pt_out
);
  logic [511:0] stage1;
  logic [511:0] stage2;

  // No reset, because the neighbors keep the bus moving while the core is in reset
  always_ff @(posedge clk) begin
    stage1 <= pt_in;
    stage2 <= stage1;
  end

  assign pt_out = stage2;
endmodule
