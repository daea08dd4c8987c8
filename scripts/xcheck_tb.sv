// Four-state reset bench for the clos_sch netlist
`timescale 1ns/1ps

module xcheck_tb;

  localparam int SETTLE_CYCLES = 200;
  localparam int READY_MARGIN = 48;
  localparam int READY_TIMEOUT = 3000;
  localparam int RESET_RING_CYCLES = 6;
  localparam int SINGLE_RESET_RING_CYCLES = 4;
  localparam int RESPONSE_WINDOW = 30;
  localparam int REPORT_LIMIT = 10;
  localparam logic [14:0] PORT_ENABLE = 15'h0001;

  // Clocks
  // The core clock alternates 555 ps and 556 ps half periods. The ring clock starts 0.37 ns late,
  // so its edges drift across the core cycle instead of lining up with it.
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  initial begin
    forever begin
      #0.555 core_clk = 1'b1;
      #0.556 core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #5 ring_clk = ~ring_clk;
  end

  // Pins
  // Every data input stays at 0. pt_out is data, not control, and is left unchecked. It shows
  // pt_in two core cycles later, through flops that no reset touches.
  reg         core_rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         ring_in_valid = 1'b0;
  reg  [31:0] ring_in_data = 32'd0;
  wire        notice_ready;
  wire [63:0] grant_valid;
  wire        cfg_strobe;
  wire [63:0] cfg_im_valid;
  wire [63:0] cfg_cm_valid;
  wire        ring_out_valid;
  wire [31:0] ring_out_data;

  clos_sch dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (),
    .notice_valid  (64'd0),
    .notice_om     (192'd0),
    .notice_class  (128'd0),
    .notice_ready  (notice_ready),
    .grant_valid   (grant_valid),
    .grant_om      (),
    .grant_class   (),
    .cfg_strobe    (cfg_strobe),
    .cfg_im_valid  (cfg_im_valid),
    .cfg_im_port   (),
    .cfg_cm_valid  (cfg_cm_valid),
    .cfg_cm_im     (),
    .bp_link       (64'd0),
    .pt_in         (512'd0),
    .pt_out        (),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // Unknown values
  reg checking = 1'b0;
  string step_name = "both resets";
  integer unknown_count = 0;
  integer failures = 0;
  integer core_checked = 0;
  integer ring_checked = 0;
  integer step_core_checked = 0;
  integer step_ring_checked = 0;

  localparam int SIGNALS = 6;
  string signal_name [0:SIGNALS-1] = '{"notice_ready", "grant_valid", "cfg_strobe", "cfg_im_valid", "cfg_cm_valid",
                                       "ring_out_valid"};
  integer signal_unknown [0:SIGNALS-1] = '{0, 0, 0, 0, 0, 0};
  real signal_first [0:SIGNALS-1];

  task automatic unknown(input integer signal, input [63:0] value);
    if (unknown_count < REPORT_LIMIT) begin
      $display("unknown at %0.3f ns (%s): %s = %h", $realtime, step_name, signal_name[signal], value);
    end
    if (signal_unknown[signal] == 0) begin
      signal_first[signal] = $realtime;
    end
    signal_unknown[signal] = signal_unknown[signal] + 1;
    unknown_count = unknown_count + 1;
  endtask

  task automatic fail(input string message);
    $display("error at %0.3f ns (%s): %s", $realtime, step_name, message);
    failures = failures + 1;
  endtask

  // Outputs are sampled at the falling edge of their own clock, half a cycle after they load.
  always @(negedge core_clk) begin
    if (checking) begin
      if ((^notice_ready) === 1'bx) unknown(0, notice_ready);
      if ((^grant_valid) === 1'bx) unknown(1, grant_valid);
      if ((^cfg_strobe) === 1'bx) unknown(2, cfg_strobe);
      if ((^cfg_im_valid) === 1'bx) unknown(3, cfg_im_valid);
      if ((^cfg_cm_valid) === 1'bx) unknown(4, cfg_cm_valid);
      core_checked = core_checked + 1;
      step_core_checked = step_core_checked + 1;
    end
  end

  integer responses = 0;
  reg [31:0] response_word = 32'd0;

  always @(negedge ring_clk) begin
    if (checking) begin
      if ((^ring_out_valid) === 1'bx) unknown(5, ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        responses = responses + 1;
        response_word = ring_out_data;
      end
      ring_checked = ring_checked + 1;
      step_ring_checked = step_ring_checked + 1;
    end
  end

  // Steps
  integer released_at;
  integer ready_after;

  task automatic settle(input integer release_cycle);
    ready_after = -1;
    while (notice_ready !== 1'b1 && core_checked - release_cycle < READY_TIMEOUT) begin
      @(negedge core_clk);
    end
    if (notice_ready === 1'b1) begin
      ready_after = core_checked - release_cycle;
    end else begin
      fail($sformatf("notice_ready did not rise within %0d core cycles", READY_TIMEOUT));
    end
    while (core_checked - release_cycle < SETTLE_CYCLES
           || (ready_after >= 0 && core_checked - release_cycle < ready_after + READY_MARGIN)) begin
      @(negedge core_clk);
    end
  endtask

  // One read of the first port enable register, which holds all ones after the first reset
  // and keeps them through a reset of either domain alone.
  task automatic ring_read();
    reg [31:0] expected;
    integer first;
    expected = {1'b0, PORT_ENABLE, 16'hffff};
    @(negedge ring_clk);
    first = responses;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, PORT_ENABLE, 16'h0000};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    repeat (RESPONSE_WINDOW) @(negedge ring_clk);
    if (responses - first != 1) begin
      fail($sformatf("ring_out_valid was high for %0d ring cycles after a read, expected 1", responses - first));
    end else if ((^response_word) === 1'bx) begin
      fail($sformatf("read response %h is not fully known", response_word));
    end else if (response_word !== expected) begin
      fail($sformatf("read response %h, expected %h", response_word, expected));
    end
  endtask

  task automatic report_step();
    string ready;
    ready = "never";
    if (ready_after >= 0) begin
      ready = $sformatf("%0d core cycles after release", ready_after);
    end
    $display("xcheck: %-12s  core cycles %5d  ring cycles %4d  notice_ready high %s", step_name,
             step_core_checked, step_ring_checked, ready);
    step_core_checked = 0;
    step_ring_checked = 0;
  endtask

  initial begin
    $display("xcheck: checked at every falling edge from the release of the first reset: notice_ready, grant_valid[63:0], cfg_strobe, cfg_im_valid[63:0], cfg_cm_valid[63:0] (core_clk), ring_out_valid (ring_clk)");

    // Both resets from time zero
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    @(negedge core_clk);
    checking = 1'b1;
    settle(core_checked);
    ring_read();
    report_step();

    // Core reset alone
    step_name = "core reset";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (SINGLE_RESET_RING_CYCLES) @(negedge ring_clk);
    if (notice_ready !== 1'b0) begin
      fail("notice_ready did not fall during the core reset");
    end
    #0.2;
    core_rst_n = 1'b1;
    released_at = core_checked;
    settle(released_at);
    ring_read();
    report_step();

    // Ring reset alone
    step_name = "ring reset";
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (SINGLE_RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    released_at = core_checked;
    settle(released_at);
    ring_read();
    report_step();

    // Verdict
    checking = 1'b0;
    $display("xcheck: %0d core cycles and %0d ring cycles checked, %0d unknown samples, %0d other errors",
             core_checked, ring_checked, unknown_count, failures);
    for (int k = 0; k < SIGNALS; k++) begin
      if (signal_unknown[k] != 0) begin
        $display("xcheck: %-14s unknown in %0d samples, first at %0.3f ns", signal_name[k], signal_unknown[k],
                 signal_first[k]);
      end
    end
    if (unknown_count != 0 || failures != 0) begin
      $display("XCHECK FAIL: %0d unknown samples, %0d other errors", unknown_count, failures);
      $fatal(1);
    end
    $display("XCHECK PASS: no unknown control output in %0d core and %0d ring cycles after reset", core_checked,
             ring_checked);
    $finish;
  end

  // A hung run fails.
  initial begin
    #20000;
    $display("XCHECK FAIL: the run did not finish within 20 us");
    $fatal(1);
  end

endmodule
