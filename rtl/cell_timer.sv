// Cell-time phase sequencer and the notice_ready flag
module cell_timer (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep_done_all,
  input  logic        enables_valid,
  output logic [15:0] phase_strobe,
  output logic        notice_ready
);
  // one-hot phase, phase 0 in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (rst)
      phase_strobe <= 16'h0001;
    else
      phase_strobe <= {phase_strobe[14:0], phase_strobe[15]};
  end

  // Raised at the edge that ends phase 15, so the first accepted notice falls in a phase-0 cycle.
  always_ff @(posedge clk) begin
    if (rst)
      notice_ready <= 1'b0;
    else if (phase_strobe[15] && sweep_done_all && enables_valid)
      notice_ready <= 1'b1;
  end
endmodule
