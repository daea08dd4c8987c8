// Core side of the register ring node (core_clk)
//
// A change of the enables request toggle loads the whole master copy into the core copy of the enables in one step.
// A change of the access request toggle puts the held request on the core register bus, and the responder's data and
// error flag are kept in the answer register. Every request is answered by copying its toggle back. During a core reset, and while
// the ring is seen in reset, a request is answered at once with the error flag and does nothing, so neither side
// waits through a reset.
module ring_core_side (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring_rst,
  input  logic        enables_request,
  input  logic        master_global,
  input  logic [63:0] master_ports,
  input  logic [63:0] master_links,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [14:0] access_address,
  input  logic [15:0] access_data,
  output logic        enables_answer,
  output logic        access_answer,
  output logic        answer_error,
  output logic [15:0] answer_data,
  output logic        global_en,
  output logic [63:0] port_en,
  output logic [63:0] link_en,
  output logic        enables_valid,
  output logic        reg_req,
  output logic        reg_write,
  output logic [14:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [15:0] reg_rdata
);

  // Synchronizers from the ring side
  logic ring_in_reset;
  logic enables_requested;
  logic access_requested;

  sync_cell u_ring_reset_sync (
    .clk(clk),
    .d  (ring_rst),
    .q  (ring_in_reset)
  );

  sync_cell u_enables_request_sync (
    .clk(clk),
    .d  (enables_request),
    .q  (enables_requested)
  );

  sync_cell u_access_request_sync (
    .clk(clk),
    .d  (access_request),
    .q  (access_requested)
  );

  // Hold after the core reset
  // A counter access that the ring side started just before it saw the core reset can land here a few cycles after
  // the reset ends, and the ring side ends it with the error flag. We therefore keep answering without acting for eight
  // cycles after the reset. The earliest refresh lands about twenty cycles after it, so it is never caught.
  logic [3:0] release_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= 4'd8;
    end else if (release_count != '0) begin
      release_count <= release_count - 4'd1;
    end
  end

  // Register bus answer stage
  // Answers come back across the die from the intakes, so they are registered before any use.
  logic        bus_ack;
  logic        bus_error;
  logic [15:0] bus_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_ack <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack <= reg_ack;
      bus_error <= reg_error;
      bus_rdata <= reg_rdata;
    end
  end

  // Request detection
  logic hold;
  logic both_reset;
  logic access_busy;
  logic enables_new;
  logic access_new;
  logic load_enables;
  logic start_access;
  logic skip_access;
  logic finish_access;

  assign hold = rst | ring_in_reset | (release_count != '0);
  assign both_reset = rst & ring_in_reset;
  assign enables_new = enables_requested != enables_answer;
  assign access_new = access_requested != access_answer;
  assign load_enables = enables_new & ~hold;
  assign start_access = access_new & ~access_busy & ~hold;
  assign skip_access = access_new & ~access_busy & hold;
  assign finish_access = access_busy & bus_ack & ~rst;

  // Answer toggles and answer register, outside the core reset
  // While we see either reset or the hold after it, a request change is answered at once with the error flag and is
  // not acted on. A ring reset puts the request toggles to 0, so this also brings the answers back in line with them,
  // and no change left over from a reset is ever served after it. An access already on the bus is answered only when
  // it ends, so that the ring side cannot start another in the meantime.
  logic answer_clock;

  always_ff @(posedge clk) begin
    enables_answer <= enables_requested;
  end

  always_ff @(posedge clk) begin
    if ((hold & ~access_busy) | finish_access) begin
      access_answer <= access_requested;
    end
  end

  always_ff @(posedge clk) begin
    if (enables_new | skip_access | finish_access) begin
      answer_error <= hold | (finish_access & bus_error);
    end
  end

  clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (finish_access),
    .test_enable(scan_en),
    .gclk       (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_data <= bus_rdata;
  end

  // Register bus access
  logic bus_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_busy <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= start_access;
      if (start_access) begin
        access_busy <= 1'b1;
      end else if (bus_ack) begin
        access_busy <= 1'b0;
      end
    end
  end

  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (start_access),
    .test_enable(scan_en),
    .gclk       (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    reg_write <= access_write;
    reg_addr <= access_address;
    reg_wdata <= access_data;
  end

  // Core copy of the enables
  // All 129 bits move in one transfer under one toggle, so the core copy is never a mix of old and new words and
  // needs no word counter. It is kept through a core reset alone.
  logic copy_clock;

  clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (load_enables | both_reset),
    .test_enable(scan_en),
    .gclk       (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (both_reset) begin
      global_en <= 1'b1;
      port_en <= '1;
      link_en <= '1;
    end else begin
      global_en <= master_global;
      port_en <= master_ports;
      link_en <= master_links;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enables_valid <= 1'b0;
    end else if (load_enables) begin
      enables_valid <= 1'b1;
    end
  end

endmodule
