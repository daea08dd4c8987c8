// Ring side of the register ring node (ring_clk)
//
// Each request word is decoded in the cycle after it is sampled. Enable reads are answered at once from the master
// copy of the enables, or from the old word while a write of that word waits for the core, and enable writes and
// counter accesses start a transfer that is answered when the core side toggles its answer back. Only one transfer is outstanding at a time, and any other request that needs the core
// meanwhile, or during a refresh or a core reset, gets the error flag. After either reset the whole enable set is sent
// to the core again (refresh).
module ring_port (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        enables_request,
  output logic        master_global,
  output logic [63:0] master_ports,
  output logic [63:0] master_links,
  output logic        access_request,
  output logic        access_write,
  output logic [14:0] access_address,
  output logic [15:0] access_data,
  input  logic        enables_answer,
  input  logic        access_answer,
  input  logic        answer_error,
  input  logic [15:0] answer_data
);

  // Synchronizers from the core side
  logic core_in_reset;
  logic enables_answered;
  logic access_answered;

  sync_cell u_core_reset_sync (
    .clk(ring_clk),
    .d  (core_rst),
    .q  (core_in_reset)
  );

  sync_cell u_enables_answer_sync (
    .clk(ring_clk),
    .d  (enables_answer),
    .q  (enables_answered)
  );

  sync_cell u_access_answer_sync (
    .clk(ring_clk),
    .d  (access_answer),
    .q  (access_answered)
  );

  // Request input register
  logic        request_valid;
  logic [31:0] request_word;

  always_ff @(posedge ring_clk) begin
    request_valid <= ring_in_valid & ~ring_rst;
    request_word <= ring_in_data;
  end

  // Address decode
  logic        request_write;
  logic [14:0] request_address;
  logic [15:0] request_wdata;
  logic        is_enable;
  logic        is_event;
  logic        is_occupancy;

  assign request_write = request_word[31];
  assign request_address = request_word[30:16];
  assign request_wdata = request_word[15:0];

  assign is_enable = (request_address[14:4] == '0) && (request_address[3:0] <= 4'd8);
  assign is_event = (request_address >= 15'h0010) && (request_address <= 15'h0020);
  assign is_occupancy = (request_address[14:11] == 4'b1000);

  logic [15:0] enable_word;

  always_comb begin
    enable_word = {15'b0, master_global};
    for (int k = 0; k < 4; k++) begin
      if (request_address[3:0] == 4'(k + 1)) begin
        enable_word = master_ports[16*k+:16];
      end
      if (request_address[3:0] == 4'(k + 5)) begin
        enable_word = master_links[16*k+:16];
      end
    end
  end

  // Transfer state
  logic waiting;
  logic refreshing;
  logic refresh_pending;
  logic in_flight;
  logic busy;

  assign in_flight = (enables_request != enables_answered) | (access_request != access_answered);
  assign busy = in_flight | waiting | refresh_pending | core_in_reset;

  logic accept;
  logic start_enables;
  logic start_access;
  logic start_refresh;
  logic immediate;
  logic immediate_error;

  assign accept = request_valid & ~ring_rst;
  assign start_enables = accept & ~busy & is_enable & request_write;
  assign start_access = accept & ~busy & (is_event | (is_occupancy & ~request_write));
  assign start_refresh = refresh_pending & ~refreshing & ~in_flight & ~waiting & ~core_in_reset & ~ring_rst;
  assign immediate = accept & ~start_enables & ~start_access;
  assign immediate_error = ~(is_enable & ~request_write);

  // Core answer, taken in the cycle after its toggle arrives
  logic        landed;
  logic        answer_clock;
  logic        core_error;
  logic [15:0] core_data;
  logic        answer_take;

  assign answer_take = (waiting | refreshing) & ~in_flight & ~landed & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      landed <= 1'b0;
    end else begin
      landed <= answer_take;
    end
  end

  clock_gate u_answer_gate (
    .clk        (ring_clk),
    .enable     (answer_take),
    .test_enable(scan_en),
    .gclk       (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    core_error <= answer_error;
    core_data <= answer_data;
  end

  // A core reset ends an outstanding counter access at once with the error flag, and its late answer is then dropped.
  // An enable write always waits for its answer, because the core may have taken the new word just before the reset,
  // and only the answer says whether it did.
  logic finish;
  logic finish_error;
  logic held_is_enable;
  logic revert;
  logic refresh_done;

  assign held_is_enable = (access_address[14:4] == '0);
  assign finish = waiting & (landed | (core_in_reset & ~held_is_enable)) & ~ring_rst;
  assign finish_error = ~landed | core_error;
  assign revert = finish & finish_error & held_is_enable;
  assign refresh_done = refreshing & landed;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      waiting <= 1'b0;
    end else if (start_enables | start_access) begin
      waiting <= 1'b1;
    end else if (finish) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      refreshing <= 1'b0;
    end else if (start_refresh) begin
      refreshing <= 1'b1;
    end else if (refresh_done) begin
      refreshing <= 1'b0;
    end
  end

  // A refresh that the core answers with the error flag was taken during a core reset, so it is sent again
  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_in_reset) begin
      refresh_pending <= 1'b1;
    end else if (refresh_done & ~core_error) begin
      refresh_pending <= 1'b0;
    end
  end

  // Request toggles
  // Every ring reset puts both toggles to 0, whatever the core reset does. The core side answers any change that it
  // sees while it sees the ring in reset, without acting on it, and we start nothing until the answers match again.
  // Do not tie this clear to both resets, because each domain sees that overlap at its own time and a core that kept
  // its answers would take the mismatch as a new request. The cleared toggles reach the core at least one ring cycle
  // before it sees the reset end, which the three-cycle minimum of the ring reset pulse guarantees.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enables_request <= 1'b0;
    end else if (start_enables | start_refresh) begin
      enables_request <= ~enables_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      access_request <= 1'b0;
    end else if (start_access) begin
      access_request <= ~access_request;
    end
  end

  // Held request, stable while its transfer is outstanding
  logic        held_clock;
  logic [15:0] undo_word;

  clock_gate u_held_gate (
    .clk        (ring_clk),
    .enable     (start_enables | start_access),
    .test_enable(scan_en),
    .gclk       (held_clock)
  );

  always_ff @(posedge held_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_wdata;
    undo_word <= enable_word;
  end

  // Master copy of the enables
  // An enable write lands here when it starts, so that the enables channel only ever carries this copy. If the
  // write then ends with the error flag, the old word is put back to keep the rule that an error has no effect.
  logic        both_reset;
  logic        master_clock;
  logic [3:0]  word_select;
  logic [15:0] word_value;

  assign both_reset = ring_rst & core_in_reset;
  assign word_select = start_enables ? request_address[3:0] : access_address[3:0];
  assign word_value = start_enables ? request_wdata : undo_word;

  clock_gate u_master_gate (
    .clk        (ring_clk),
    .enable     (start_enables | revert | both_reset),
    .test_enable(scan_en),
    .gclk       (master_clock)
  );

  always_ff @(posedge master_clock) begin
    if (both_reset) begin
      master_global <= 1'b1;
      master_ports <= '1;
      master_links <= '1;
    end else begin
      if (word_select == 4'd0) begin
        master_global <= word_value[0];
      end
      for (int k = 0; k < 4; k++) begin
        if (word_select == 4'(k + 1)) begin
          master_ports[16*k+:16] <= word_value;
        end
        if (word_select == 4'(k + 5)) begin
          master_links[16*k+:16] <= word_value;
        end
      end
    end
  end

  // Response words
  // The master copy holds a written word from the start of its write, so until the core has taken it a read of that
  // word gets the old one, which the write puts back if it ends with the error flag.
  logic [31:0] immediate_word;
  logic [31:0] finish_word;
  logic [15:0] immediate_data;
  logic [15:0] finish_data;
  logic        word_unsettled;

  assign word_unsettled = waiting & held_is_enable & (access_address[3:0] == request_address[3:0])
                        & ~(landed & ~core_error);

  always_comb begin
    if (request_write) begin
      immediate_data = request_wdata;
    end else if (immediate_error) begin
      immediate_data = '0;
    end else if (word_unsettled) begin
      immediate_data = undo_word;
    end else begin
      immediate_data = enable_word;
    end
  end

  always_comb begin
    if (access_write) begin
      finish_data = access_data;
    end else if (finish_error) begin
      finish_data = '0;
    end else begin
      finish_data = core_data;
    end
  end

  assign immediate_word = {immediate_error, request_address, immediate_data};
  assign finish_word = {finish_error, access_address, finish_data};

  // Response output with one spare entry
  // A finished transfer and an immediate answer can meet in one cycle. The request that started the transfer had no
  // immediate answer of its own, so one spare word is always enough and the spare drains before the next finish.
  logic        spare_valid;
  logic [31:0] spare_word;
  logic        spare_load;
  logic        out_load;
  logic        spare_clock;
  logic        out_clock;

  assign spare_load = (spare_valid & (finish | immediate)) | (finish & immediate);
  assign out_load = spare_valid | finish | immediate;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      spare_valid <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      spare_valid <= spare_load;
      ring_out_valid <= out_load;
    end
  end

  clock_gate u_spare_gate (
    .clk        (ring_clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .gclk       (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_word <= immediate ? immediate_word : finish_word;
  end

  clock_gate u_out_gate (
    .clk        (ring_clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gclk       (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (spare_valid) begin
      ring_out_data <= spare_word;
    end else if (finish) begin
      ring_out_data <= finish_word;
    end else begin
      ring_out_data <= immediate_word;
    end
  end

endmodule
