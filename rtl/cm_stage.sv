// Central-module stage: one round-robin arbiter per output link LO(CM, j) over the eight IMs.
// A(CM, j) is loaded from backpressure and the link enables at the end of phase 0, and each CEN cycle grants at
// most one request per free link, clears A for the links it grants and registers the grants back to the IMs.
// The LO pointers move only on first-iteration grants.
module cm_stage #(
  parameter int CM = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] phase_strobe,
  input  logic [7:0]  bp_link,
  input  logic [7:0]  link_en,
  input  logic        global_en,
  input  logic [7:0]  request_valid,
  input  logic [23:0] request_om,
  output logic [7:0]  central_grant,
  output logic [7:0]  lo_free,
  output logic [7:0]  lo_valid,
  output logic [23:0] lo_im
);
  import clos_pkg::*;

  logic central_enable;
  logic state_load;
  logic pointer_load;

  assign central_enable = phase_strobe[4] | phase_strobe[8] | phase_strobe[12];
  assign state_load = phase_strobe[0] | central_enable;
  assign pointer_load = rst | phase_strobe[4];

  // backpressure pins
  logic [7:0] bp_q;

  always_ff @(posedge clk) begin
    bp_q <= bp_link;
  end

  // CEN
  logic [23:0] lo_ptr;
  logic [63:0] win;
  logic [7:0]  lo_won;
  logic [7:0]  im_won;

  for (genvar j = 0; j < 8; j++) begin : g_lo
    logic [7:0] candidates;

    always_comb begin
      for (int i = 0; i < 8; i++)
        candidates[i] = request_valid[i] & (request_om[3*i +: 3] == 3'(j)) & lo_free[j];
    end

    rr_arbiter u_arbiter (
      .request(candidates),
      .pointer(lo_ptr[3*j +: 3]),
      .grant  (win[8*j +: 8])
    );

    assign lo_won[j] = |candidates;
  end

  // An IM sends at most one request to this CM, so it wins on at most one LO.
  always_comb begin
    im_won = '0;
    for (int j = 0; j < 8; j++)
      im_won = im_won | win[8*j +: 8];
  end

  always_ff @(posedge clk) begin
    if (!central_enable)
      central_grant <= '0;
    else
      central_grant <= im_won;
  end

  // link state and LO results
  logic state_clk;

  clock_gate u_state_gate (
    .clk        (clk),
    .enable     (state_load),
    .test_enable(scan_en),
    .gclk       (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (phase_strobe[0]) begin
      lo_free <= ~bp_q & link_en & {8{global_en}};
      lo_valid <= '0;
    end else begin
      lo_free <= lo_free & ~lo_won;
      lo_valid <= lo_valid | lo_won;
    end
  end

  always_ff @(posedge state_clk) begin
    for (int j = 0; j < 8; j++) begin
      if (central_enable && lo_won[j])
        lo_im[3*j +: 3] <= onehot_index(win[8*j +: 8]);
    end
  end

  // LO pointers
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (pointer_load),
    .test_enable(scan_en),
    .gclk       (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    for (int j = 0; j < 8; j++) begin
      if (rst)
        lo_ptr[3*j +: 3] <= cm_ptr_reset(CM, j);
      else if (lo_won[j])
        lo_ptr[3*j +: 3] <= onehot_index(win[8*j +: 8]) + 3'd1;
    end
  end
endmodule
