// Scan flush bench for the stitched clos_sch netlist
`timescale 1ns/10ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int BURST = 64;
  localparam int MARKER = BURST + 5;
  localparam int STREAM = BURST + 16;

  // Shift clocks
  // The ring clock runs at the same period with an offset, as the two are unrelated.
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  always #5 core_clk = ~core_clk;
  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  clos_sch dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .notice_valid  (64'd0),
    .notice_om     (192'd0),
    .notice_class  (128'd0),
    .notice_ready  (),
    .grant_valid   (),
    .grant_om      (),
    .grant_class   (),
    .cfg_strobe    (),
    .cfg_im_valid  (),
    .cfg_im_port   (),
    .cfg_cm_valid  (),
    .cfg_cm_im     (),
    .bp_link       (64'd0),
    .pt_in         (512'd0),
    .pt_out        (),
    .ring_in_valid (1'b0),
    .ring_in_data  (32'd0),
    .ring_out_valid(),
    .ring_out_data ()
  );

  // Chain table
  // One word per chain: bit 31 set for ring_clk, length in the low bits.
  reg [31:0] chain_word [0:CHAINS-1];
  integer chain_length [0:CHAINS-1];
  reg on_ring [0:CHAINS-1];
  integer longest;
  integer total;
  integer mismatches [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    $readmemh(chain_file, chain_word);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_word[k] === 32'bx || chain_word[k][19:0] == 0) begin
        $fatal(1, "chain %0d missing from %s", k, chain_file);
      end
      chain_length[k] = chain_word[k][19:0];
      on_ring[k] = chain_word[k][31];
      mismatches[k] = 0;
      checked[k] = 0;
      if (chain_length[k] > longest) begin
        longest = chain_length[k];
      end
    end
    total = longest + STREAM;
  end

  // Stream shifted into every chain: 0011 repeated, then a single 1 among zeros. Every flop sees
  // both values and both transitions as it passes, and the single 1 pins down the length.
  function automatic reg stream(input integer n);
    if (n < BURST) begin
      stream = (n % 4) >= 2;
    end else begin
      stream = (n == MARKER);
    end
  endfunction

  // Check and drive
  // At the falling edge n the chain has shifted n times, so scan_out shows the bit that went
  // in length cycles earlier, inverted once per flop.
  task automatic step(input integer k, input integer n);
    reg expected;
    if (n >= chain_length[k]) begin
      expected = stream(n - chain_length[k]) ^ chain_length[k][0];
      checked[k] = checked[k] + 1;
      if (scan_out[k] !== expected) begin
        if (mismatches[k] < 4) begin
          $display("chain %0d: shift %0d gives %b, expected %b", k, n, scan_out[k], expected);
        end
        mismatches[k] = mismatches[k] + 1;
      end
    end
    scan_in[k] = stream(n);
  endtask

  integer core_shifts = 0;
  integer ring_shifts = 0;

  always @(negedge core_clk) begin
    if (core_shifts < total) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (!on_ring[k]) begin
          step(k, core_shifts);
        end
      end
      core_shifts = core_shifts + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_shifts < total) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (on_ring[k]) begin
          step(k, ring_shifts);
        end
      end
      ring_shifts = ring_shifts + 1;
    end
  end

  // Result
  integer failed;
  initial begin
    wait (core_shifts == total && ring_shifts == total);
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d  %s  length %5d  checked %5d  mismatches %5d  %s", k,
               on_ring[k] ? "ring_clk" : "core_clk", chain_length[k], checked[k], mismatches[k],
               mismatches[k] == 0 ? "ok" : "BROKEN");
      if (mismatches[k] != 0) begin
        failed = failed + 1;
      end
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains broken", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d shifts", CHAINS, total);
    $finish;
  end

endmodule
