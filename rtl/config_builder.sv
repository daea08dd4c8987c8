// Grant and crossbar-select output registers, and the count of grants issued.
// The finished match is registered at the edge that ends phase 14. grant_valid and cfg_strobe are high in phase 15
// only, while the OM, class and select fields hold until the next load. Fields of entries that are not valid are
// registered as zero.
module config_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  phase_strobe,
  input  logic [63:0]  match_valid,
  input  logic [191:0] match_om,
  input  logic [127:0] match_class,
  input  logic [63:0]  link_valid,
  input  logic [191:0] link_port,
  input  logic [63:0]  lo_valid,
  input  logic [191:0] lo_im,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [14:0]  reg_addr,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,
  output logic [63:0]  grant_valid,
  output logic [191:0] grant_om,
  output logic [127:0] grant_class,
  output logic         cfg_strobe,
  output logic [63:0]  cfg_im_valid,
  output logic [191:0] cfg_im_port,
  output logic [63:0]  cfg_cm_valid,
  output logic [191:0] cfg_cm_im
);
  logic output_load;
  logic select_load;

  assign output_load = phase_strobe[14];
  assign select_load = rst | phase_strobe[14];

  // one-cycle pulses
  always_ff @(posedge clk) begin
    if (rst || !output_load) begin
      grant_valid <= '0;
      cfg_strobe <= 1'b0;
    end else begin
      grant_valid <= match_valid;
      cfg_strobe <= 1'b1;
    end
  end

  // held fields, gated per slice
  // Slice k's grant fields sit at the north pins and its selects at the south pins, so each half has its own gate.
  for (genvar k = 0; k < 8; k++) begin : g_slice
    logic        grant_clk;
    logic        select_clk;
    logic [23:0] om_q;
    logic [15:0] class_q;
    logic [7:0]  im_valid_q;
    logic [23:0] im_port_q;
    logic [7:0]  cm_valid_q;
    logic [23:0] cm_im_q;

    clock_gate u_grant_gate (
      .clk        (clk),
      .enable     (output_load),
      .test_enable(scan_en),
      .gclk       (grant_clk)
    );

    clock_gate u_select_gate (
      .clk        (clk),
      .enable     (select_load),
      .test_enable(scan_en),
      .gclk       (select_clk)
    );

    always_ff @(posedge grant_clk) begin
      for (int h = 0; h < 8; h++) begin
        om_q[3*h +: 3] <= match_om[24*k + 3*h +: 3] & {3{match_valid[8*k + h]}};
        class_q[2*h +: 2] <= match_class[16*k + 2*h +: 2] & {2{match_valid[8*k + h]}};
      end
    end

    always_ff @(posedge select_clk) begin
      if (rst) begin
        im_valid_q <= '0;
        cm_valid_q <= '0;
      end else begin
        im_valid_q <= link_valid[8*k +: 8];
        cm_valid_q <= lo_valid[8*k +: 8];
      end
    end

    always_ff @(posedge select_clk) begin
      for (int n = 0; n < 8; n++) begin
        im_port_q[3*n +: 3] <= link_port[24*k + 3*n +: 3] & {3{link_valid[8*k + n]}};
        cm_im_q[3*n +: 3] <= lo_im[24*k + 3*n +: 3] & {3{lo_valid[8*k + n]}};
      end
    end

    assign grant_om[24*k +: 24] = om_q;
    assign grant_class[16*k +: 16] = class_q;
    assign cfg_im_valid[8*k +: 8] = im_valid_q;
    assign cfg_im_port[24*k +: 24] = im_port_q;
    assign cfg_cm_valid[8*k +: 8] = cm_valid_q;
    assign cfg_cm_im[24*k +: 24] = cm_im_q;
  end

  // grant counter
  // The 64 grant bits are summed over two registered steps in phase 0 and 1, well ahead of the next grants.
  logic [31:0] slice_sum;
  logic [31:0] slice_grants;
  logic [6:0]  cell_grants;
  logic [6:0]  cell_sum;
  logic [15:0] grant_count;
  logic [16:0] grant_sum;
  logic        register_hit;
  logic        count_clear;

  always_comb begin
    slice_sum = '0;
    for (int k = 0; k < 8; k++)
      for (int h = 0; h < 8; h++)
        slice_sum[4*k +: 4] = slice_sum[4*k +: 4] + 4'(grant_valid[8*k + h]);
  end

  always_ff @(posedge clk) begin
    slice_grants <= slice_sum;
  end

  always_comb begin
    cell_sum = '0;
    for (int k = 0; k < 8; k++)
      cell_sum = cell_sum + 7'(slice_grants[4*k +: 4]);
  end

  always_ff @(posedge clk) begin
    cell_grants <= cell_sum;
  end

  // The register bus comes across the die from the ring node, so it is registered before the decode.
  logic        bus_req;
  logic        bus_write;
  logic [14:0] bus_addr;
  logic        bus_clock;

  always_ff @(posedge clk) begin
    if (rst)
      bus_req <= 1'b0;
    else
      bus_req <= reg_req;
  end

  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (reg_req),
    .test_enable(scan_en),
    .gclk       (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_write <= reg_write;
    bus_addr <= reg_addr;
  end

  assign register_hit = bus_req & (bus_addr == 15'h0020);
  assign count_clear = register_hit & bus_write;
  assign grant_sum = {1'b0, grant_count} + 17'(cell_grants);

  // A clear drops the count so far but keeps the grants added in the same cycle.
  always_ff @(posedge clk) begin
    if (rst)
      grant_count <= '0;
    else if (count_clear)
      grant_count <= 16'(cell_grants);
    else if (grant_sum[16])
      grant_count <= '1;
    else
      grant_count <= grant_sum[15:0];
  end

  // register bus, answered one cycle after the registered request
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= register_hit;
      reg_rdata <= grant_count & {16{register_hit & !bus_write}};
    end
  end
endmodule
