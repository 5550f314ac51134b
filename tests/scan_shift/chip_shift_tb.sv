// Chip scan shift bench

module chip_shift_tb;

  import scan_chain_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam real PERIOD = 20.0;

  logic       core_clk = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  eudialyte dut (
    .pix_clk   (1'b0),
    .pix_data  (14'd0),
    .pix_line  (1'b0),
    .pix_frame (1'b0),
    .pix_pkt   (1'b0),
    .link_clk  (1'b0),
    .link_data (),
    .link_valid(),
    .link_frame(),
    .link_fclk (),
    .link_ready(1'b0),
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .stat_alarm(),
    .stat_error(),
    .stat_busy ()
  );

  scan_chain chain[CHAINS];

  initial begin
    int length;
    int longest;
    int pattern_bits;
    int cycles;
    int failed;

    // Chain lengths from the stitching report
    longest = 0;
    pattern_bits = 0;
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length)) begin
        $display("FAIL scan_shift: no length for chain %0d", c);
        $error("scan shift failed");
        $finish;
      end
      if (length > longest) longest = length;
      chain[c] = new($sformatf("chain %0d", c), length, 0, 16'hACE1 ^ 16'(c * 'h1F35));
    end
    if (pattern_bits == 0) pattern_bits = longest + 64;
    foreach (chain[c]) chain[c].pattern_bits = pattern_bits;
    cycles = longest + pattern_bits;
    $display("scan: test_mode and scan_en high, shifting %0d cycles of %0.1f ns, checking %0d bits of each chain",
             cycles, PERIOD, pattern_bits);

    // Drive on the falling edge, sample just before the rising edge
    for (int k = 0; k < cycles; k++) begin
      foreach (chain[c]) scan_in[c] = chain[c].next_in();
      #(PERIOD / 2.0 - 0.5);
      foreach (chain[c]) chain[c].observe(k, scan_out[c]);
      #(0.5);
      core_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      if (k % 1000 == 999) $display("scan: %0d cycles shifted", k + 1);
    end

    failed = 0;
    foreach (chain[c]) begin
      chain[c].report();
      if (!chain[c].passed()) failed++;
    end
    if (failed == 0) begin
      $display("PASS scan_shift");
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
