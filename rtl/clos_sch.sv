// Rosehip-SCH: three-stage Clos fabric scheduler, one fabric plane
module clos_sch (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [63:0]  notice_valid,
  input  logic [191:0] notice_om,
  input  logic [127:0] notice_class,
  output logic         notice_ready,
  output logic [63:0]  grant_valid,
  output logic [191:0] grant_om,
  output logic [127:0] grant_class,
  output logic         cfg_strobe,
  output logic [63:0]  cfg_im_valid,
  output logic [191:0] cfg_im_port,
  output logic [63:0]  cfg_cm_valid,
  output logic [191:0] cfg_cm_im,
  input  logic [63:0]  bp_link,
  input  logic [511:0] pt_in,
  output logic [511:0] pt_out,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);
  // Scan chains are stitched after synthesis, which drives scan_out and reads scan_in.
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst      (ring_rst)
  );

  // ring node, enables and register bus
  logic         global_en;
  logic [63:0]  port_en;
  logic [63:0]  link_en;
  logic         enables_valid;
  logic         reg_req;
  logic         reg_write;
  logic [14:0]  reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_error;
  logic [15:0]  reg_rdata;

  ring_node u_ring (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .global_en     (global_en),
    .port_en       (port_en),
    .link_en       (link_en),
    .enables_valid (enables_valid),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata)
  );

  // cell-time sequencer
  logic [15:0] phase_strobe;
  logic [7:0]  sweep_done;

  cell_timer u_timer (
    .clk           (core_clk),
    .rst           (core_rst),
    .sweep_done_all(&sweep_done),
    .enables_valid (enables_valid),
    .phase_strobe  (phase_strobe),
    .notice_ready  (notice_ready)
  );

  // slices: intake, dispatcher and CM k
  logic [63:0]  lo_free;
  logic [63:0]  request_valid;
  logic [191:0] request_om;
  logic [63:0]  central_grant;  // 8r + i: CM r grants IM i
  logic [63:0]  match_valid;
  logic [191:0] match_om;
  logic [127:0] match_class;
  logic [63:0]  link_valid;
  logic [191:0] link_port;
  logic [63:0]  lo_valid;
  logic [191:0] lo_im;
  logic [7:0]   intake_ack;
  logic [7:0]   intake_error;
  logic [127:0] intake_rdata;

  for (genvar k = 0; k < 8; k++) begin : g_slice
    logic [63:0] v_raw;
    logic [7:0]  cm_request_valid;
    logic [23:0] cm_request_om;
    logic [7:0]  cm_grant;
    logic [7:0]  im_grant;

    notice_intake #(
      .IM(k)
    ) u_intake (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .accept      (notice_ready),
      .notice_valid(notice_valid[8*k +: 8]),
      .notice_om   (notice_om[24*k +: 24]),
      .notice_class(notice_class[16*k +: 16]),
      .sweep_done  (sweep_done[k]),
      .v_raw       (v_raw),
      .match_valid (match_valid[8*k +: 8]),
      .match_om    (match_om[24*k +: 24]),
      .class_load  (phase_strobe[13]),
      .arrival_first(phase_strobe[14] | phase_strobe[15] | phase_strobe[0]),
      .match_class (match_class[16*k +: 16]),
      .reg_req     (reg_req),
      .reg_write   (reg_write),
      .reg_addr    (reg_addr),
      .reg_wdata   (reg_wdata),
      .reg_ack     (intake_ack[k]),
      .reg_error   (intake_error[k]),
      .reg_rdata   (intake_rdata[16*k +: 16])
    );

    im_dispatcher #(
      .IM(k)
    ) u_disp (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .phase_strobe (phase_strobe),
      .v_raw        (v_raw),
      .port_en      (port_en[8*k +: 8]),
      .global_en    (global_en),
      .lo_free      (lo_free),
      .request_valid(request_valid[8*k +: 8]),
      .request_om   (request_om[24*k +: 24]),
      .central_grant(im_grant),
      .match_valid  (match_valid[8*k +: 8]),
      .match_om     (match_om[24*k +: 24]),
      .link_valid   (link_valid[8*k +: 8]),
      .link_port    (link_port[24*k +: 24])
    );

    // requests of every IM on link k, grants of every CM to IM k
    for (genvar n = 0; n < 8; n++) begin : g_exchange
      assign cm_request_valid[n] = request_valid[8*n + k];
      assign cm_request_om[3*n +: 3] = request_om[24*n + 3*k +: 3];
      assign im_grant[n] = central_grant[8*n + k];
    end

    cm_stage #(
      .CM(k)
    ) u_cm (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .phase_strobe (phase_strobe),
      .bp_link      (bp_link[8*k +: 8]),
      .link_en      (link_en[8*k +: 8]),
      .global_en    (global_en),
      .request_valid(cm_request_valid),
      .request_om   (cm_request_om),
      .central_grant(cm_grant),
      .lo_free      (lo_free[8*k +: 8]),
      .lo_valid     (lo_valid[8*k +: 8]),
      .lo_im        (lo_im[24*k +: 24])
    );

    assign central_grant[8*k +: 8] = cm_grant;
  end

  // configuration and grant outputs
  logic        config_ack;
  logic [15:0] config_rdata;

  config_builder u_cfg (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .phase_strobe(phase_strobe),
    .match_valid (match_valid),
    .match_om    (match_om),
    .match_class (match_class),
    .link_valid  (link_valid),
    .link_port   (link_port),
    .lo_valid    (lo_valid),
    .lo_im       (lo_im),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_ack     (config_ack),
    .reg_rdata   (config_rdata),
    .grant_valid (grant_valid),
    .grant_om    (grant_om),
    .grant_class (grant_class),
    .cfg_strobe  (cfg_strobe),
    .cfg_im_valid(cfg_im_valid),
    .cfg_im_port (cfg_im_port),
    .cfg_cm_valid(cfg_cm_valid),
    .cfg_cm_im   (cfg_cm_im)
  );

  // Each counter address has exactly one responder, and idle responders drive zero.
  always_comb begin
    reg_ack = config_ack;
    reg_error = |intake_error;
    reg_rdata = config_rdata;
    for (int k = 0; k < 8; k++) begin
      reg_ack = reg_ack | intake_ack[k];
      reg_rdata = reg_rdata | intake_rdata[16*k +: 16];
    end
  end

  // pass-through
  pass_pipe u_pass (
    .clk   (core_clk),
    .pt_in (pt_in),
    .pt_out(pt_out)
  );
endmodule
