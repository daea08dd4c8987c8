// Input-module dispatcher: request, grant and accept between the eight ports and the eight links of one IM.
// Each iteration runs REQ, GNT and ACC here in three registered cycles and sends the accepted pairs to their CMs.
// The rotation pairs each link with a home port for a whole match. While no port of the IM is starving, a home pair
// goes ahead of the round-robin pointers, so an uncontended port is matched in the first iteration that sees it,
// and once a port starves every link and port picks from its pointer, so ports that share a link take turns.
module im_dispatcher #(
  parameter int IM = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] phase_strobe,
  input  logic [63:0] v_raw,
  input  logic [7:0]  port_en,
  input  logic        global_en,
  input  logic [63:0] lo_free,
  output logic [7:0]  request_valid,
  output logic [23:0] request_om,
  input  logic [7:0]  central_grant,
  output logic [7:0]  match_valid,
  output logic [23:0] match_om,
  output logic [7:0]  link_valid,
  output logic [23:0] link_port
);
  import clos_pkg::*;

  logic snapshot_load;
  logic accept_load;
  logic fold_edge;
  logic match_load;
  logic first_load;
  logic om_load;
  logic starve_load;
  logic rotation_load;

  assign snapshot_load = phase_strobe[0] | phase_strobe[4] | phase_strobe[8];
  assign accept_load = phase_strobe[3] | phase_strobe[7] | phase_strobe[11];
  assign fold_edge = phase_strobe[5] | phase_strobe[9] | phase_strobe[13];
  assign match_load = phase_strobe[0] | fold_edge;
  assign first_load = rst | phase_strobe[5];
  assign om_load = rst | fold_edge;
  assign starve_load = rst | phase_strobe[13];
  assign rotation_load = rst | phase_strobe[0] | phase_strobe[5];

  logic [7:0]  port_matched;
  logic [7:0]  link_matched;
  logic [2:0]  rotation;
  logic [23:0] grant_ptr;
  logic [23:0] accept_ptr;
  logic [23:0] om_ptr;

  // V snapshot
  logic        snapshot_clk;
  logic [63:0] v_q;

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_load),
    .test_enable(scan_en),
    .gclk       (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int h = 0; h < 8; h++)
      v_q[8*h +: 8] <= v_raw[8*h +: 8] & {8{port_en[h] & global_en}};
  end

  // REQ
  // Matched ports and links are masked in GNT instead, so the request needs only V and A.
  logic [63:0] request_q;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++)
      for (int h = 0; h < 8; h++)
        request_q[8*r + h] <= |(v_q[8*h +: 8] & lo_free[8*r +: 8]);
  end

  // starvation guard
  logic [STARVE_BITS*8-1:0] starve_count;
  logic [7:0]               starving;
  logic                     home_first;

  always_comb begin
    for (int h = 0; h < 8; h++)
      starving[h] = starve_count[STARVE_BITS*h +: STARVE_BITS] >= STARVE_BITS'(STARVE_LIMIT);
  end

  assign home_first = ~|starving;

  // GNT
  logic [63:0] offer;
  logic [63:0] offer_q;

  for (genvar r = 0; r < 8; r++) begin : g_link
    logic [7:0] candidates;
    logic [7:0] round_robin;
    logic [2:0] home;
    logic [2:0] pointer;
    logic       home_wins;

    assign candidates = request_q[8*r +: 8] & ~port_matched & {8{~link_matched[r]}};
    assign home = rotation + 3'(r);
    assign pointer = grant_ptr[3*r +: 3];
    assign home_wins = home_first & candidates[home];

    rr_arbiter u_grant (
      .request(candidates),
      .pointer(pointer),
      .grant  (round_robin)
    );

    assign offer[8*r +: 8] = home_wins ? 8'(1) << home : round_robin;
  end

  always_ff @(posedge clk) begin
    offer_q <= offer;
  end

  // ACC
  logic [63:0] accept_onehot;

  for (genvar h = 0; h < 8; h++) begin : g_port
    logic [7:0] offers;
    logic [7:0] round_robin;
    logic [2:0] home;
    logic [2:0] pointer;
    logic       home_wins;

    for (genvar r = 0; r < 8; r++) begin : g_offer
      assign offers[r] = offer_q[8*r + h];
    end

    assign home = 3'(h) - rotation;
    assign pointer = accept_ptr[3*h +: 3];
    assign home_wins = home_first & offers[home];

    rr_arbiter u_accept (
      .request(offers),
      .pointer(pointer),
      .grant  (round_robin)
    );

    assign accept_onehot[8*h +: 8] = home_wins ? 8'(1) << home : round_robin;
  end

  // OM named by each offered pair
  // We pick it in the ACC cycle, for the one port each link offers to, because V, A and the OM pointers of
  // unmatched ports do not change inside an iteration.
  logic [63:0] om_onehot;

  for (genvar r = 0; r < 8; r++) begin : g_om
    logic [7:0] wanted;
    logic [2:0] pointer;

    always_comb begin
      wanted = '0;
      pointer = '0;
      for (int h = 0; h < 8; h++) begin
        wanted = wanted | (v_q[8*h +: 8] & {8{offer_q[8*r + h]}});
        pointer = pointer | (om_ptr[3*h +: 3] & {3{offer_q[8*r + h]}});
      end
    end

    rr_arbiter u_pick (
      .request(wanted & lo_free[8*r +: 8]),
      .pointer(pointer),
      .grant  (om_onehot[8*r +: 8])
    );
  end

  // accepted pairs
  // The port and OM fields hold while a link or port is idle, so they keep the match record.
  logic        accept_clk;
  logic [7:0]  accept_link_valid;
  logic [23:0] accept_link_port;
  logic [23:0] accept_link_om;
  logic [7:0]  accept_port_valid;
  logic [23:0] accept_port_link;
  logic [7:0]  link_accepted;
  logic [7:0]  port_accepted;

  always_comb begin
    link_accepted = '0;
    for (int h = 0; h < 8; h++) begin
      link_accepted = link_accepted | accept_onehot[8*h +: 8];
      port_accepted[h] = |accept_onehot[8*h +: 8];
    end
  end

  clock_gate u_accept_gate (
    .clk        (clk),
    .enable     (accept_load),
    .test_enable(scan_en),
    .gclk       (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_link_valid <= link_accepted;
    accept_port_valid <= port_accepted;
    for (int r = 0; r < 8; r++) begin
      if (link_accepted[r]) begin
        accept_link_port[3*r +: 3] <= onehot_index(offer_q[8*r +: 8]);
        accept_link_om[3*r +: 3] <= onehot_index(om_onehot[8*r +: 8]);
      end
    end
    for (int h = 0; h < 8; h++) begin
      if (port_accepted[h])
        accept_port_link[3*h +: 3] <= onehot_index(accept_onehot[8*h +: 8]);
    end
  end

  assign request_valid = accept_link_valid;
  assign request_om = accept_link_om;

  // CM grant of each accepted pair
  // It arrives registered and is folded into the match state one edge after the CEN edge, before any GNT or
  // pointer reads it.
  logic [7:0]  port_granted;
  logic [7:0]  link_granted;
  logic [23:0] accept_port_om;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      port_granted[h] = accept_port_valid[h] & central_grant[accept_port_link[3*h +: 3]];
      accept_port_om[3*h +: 3] = accept_link_om[3*accept_port_link[3*h +: 3] +: 3];
    end
  end

  assign link_granted = accept_link_valid & central_grant;

  // match state
  logic match_clk;

  clock_gate u_match_gate (
    .clk        (clk),
    .enable     (match_load),
    .test_enable(scan_en),
    .gclk       (match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (phase_strobe[0]) begin
      port_matched <= '0;
      link_matched <= '0;
    end else begin
      port_matched <= port_matched | port_granted;
      link_matched <= link_matched | link_granted;
    end
  end

  // The last grant is folded only at the end of phase 13, where the intake already needs it.
  assign match_valid = port_matched | port_granted;
  assign match_om = accept_port_om;
  assign link_valid = link_matched;
  assign link_port = accept_link_port;

  // first-iteration accepts and the grant and accept pointers
  // A first-iteration accept that the CM granted moves the pointers. A pair off the rotation moves both one past
  // itself. A home pair moves only its link's grant pointer, only when that pointer already named the home port, so
  // that the move passes over no port, and only in a calm match, one in which no port is starving and the CM
  // refused none of the first-iteration accepts. A refused accept leaves them, unless its port is starving,
  // which sets both to itself and its link, so that it keeps its claim until the CM serves it. The rotation still
  // holds the first iteration's value at this edge, so it tells the home pairs.
  logic        first_clk;
  logic [7:0]  first_valid;
  logic [23:0] first_om;
  logic [7:0]  link_home;
  logic [7:0]  port_home;
  logic [7:0]  link_keeps;
  logic [7:0]  port_keeps;
  logic        calm;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      link_home[r] = home_first & (accept_link_port[3*r +: 3] == rotation + 3'(r));
      link_keeps[r] = accept_link_valid[r] & ~link_granted[r] & starving[accept_link_port[3*r +: 3]];
    end
    for (int h = 0; h < 8; h++) begin
      port_home[h] = home_first & (accept_port_link[3*h +: 3] == 3'(h) - rotation);
      port_keeps[h] = accept_port_valid[h] & ~port_granted[h] & starving[h];
    end
  end

  assign calm = ~|starving & ~|(accept_link_valid & ~central_grant);

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(scan_en),
    .gclk       (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_valid <= accept_port_valid & {8{~rst}};
    first_om <= accept_port_om;
  end

  always_ff @(posedge first_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        grant_ptr[3*k +: 3] <= rotation_reset(IM) + 3'(k);
        accept_ptr[3*k +: 3] <= 3'(k) - rotation_reset(IM);
      end else begin
        if (link_granted[k] && (!link_home[k] || (calm && grant_ptr[3*k +: 3] == accept_link_port[3*k +: 3])))
          grant_ptr[3*k +: 3] <= accept_link_port[3*k +: 3] + 3'd1;
        else if (link_keeps[k])
          grant_ptr[3*k +: 3] <= accept_link_port[3*k +: 3];
        if (port_granted[k] && !port_home[k])
          accept_ptr[3*k +: 3] <= accept_port_link[3*k +: 3] + 3'd1;
        else if (port_keeps[k])
          accept_ptr[3*k +: 3] <= accept_port_link[3*k +: 3];
      end
    end
  end

  // rotation
  // It steps at the load after a match with a first-iteration accept, and also for the later iterations when
  // the CM refused a first-iteration accept. Without contention it holds for the whole match, which keeps every
  // matched port on its home link.
  // R sits on a gated clock like the registers that its GNT and ACC logic feeds. On the plain clock its leaf came
  // 60 to 150 ps after theirs, which the ACC path into accept_link_om could not spare.
  logic rotation_clk;
  logic rotation_steps;

  clock_gate u_rotation_gate (
    .clk        (clk),
    .enable     (rotation_load),
    .test_enable(scan_en),
    .gclk       (rotation_clk)
  );

  assign rotation_steps = (phase_strobe[0] & |first_valid) | (phase_strobe[5] & |(accept_port_valid & ~port_granted));

  always_ff @(posedge rotation_clk) begin
    if (rst)
      rotation <= rotation_reset(IM);
    else if (rotation_steps)
      rotation <= rotation + 3'd1;
  end

  // OM pointers
  // In phase 5 the grant is the first iteration's own, so its OM always matches the first accept.
  logic       om_clk;
  logic [7:0] first_named;
  logic [7:0] om_moves;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      first_named[h] = first_valid[h] & (accept_port_om[3*h +: 3] == first_om[3*h +: 3]);
      om_moves[h] = port_granted[h] & (phase_strobe[5] | first_named[h]);
    end
  end

  clock_gate u_om_gate (
    .clk        (clk),
    .enable     (om_load),
    .test_enable(scan_en),
    .gclk       (om_clk)
  );

  always_ff @(posedge om_clk) begin
    for (int h = 0; h < 8; h++) begin
      if (rst)
        om_ptr[3*h +: 3] <= om_ptr_reset(IM, h);
      else if (om_moves[h])
        om_ptr[3*h +: 3] <= accept_port_om[3*h +: 3] + 3'd1;
    end
  end

  // starvation counters, at the end of the match
  // An unmatched port counts when the CM refused its first-iteration accept, or when it had V while a link of
  // the IM served another port. A port held only by bp_link while the whole IM idles does not count.
  logic       starve_clk;
  logic       link_served;
  logic [7:0] left_out;

  assign link_served = |(link_matched | link_granted);

  always_comb begin
    for (int h = 0; h < 8; h++)
      left_out[h] = first_valid[h] | (link_served & (|v_q[8*h +: 8]));
  end


  clock_gate u_starve_gate (
    .clk        (clk),
    .enable     (starve_load),
    .test_enable(scan_en),
    .gclk       (starve_clk)
  );

  always_ff @(posedge starve_clk) begin
    for (int h = 0; h < 8; h++) begin
      if (rst || match_valid[h])
        starve_count[STARVE_BITS*h +: STARVE_BITS] <= '0;
      else if (left_out[h] && !starving[h])
        starve_count[STARVE_BITS*h +: STARVE_BITS] <= starve_count[STARVE_BITS*h +: STARVE_BITS] + 1'b1;
    end
  end
endmodule
