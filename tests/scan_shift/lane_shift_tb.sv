// Lane scan shift bench

module lane_shift_tb;

  import scan_chain_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 20.0;

  logic clk = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  // Functional inputs rest at zero; only the scan ports matter here
  coder_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .grp_valid  (1'b0),
    .grp_context(2'd0),
    .grp_band   (3'd0),
    .grp_slot   (2'd0),
    .grp_first  (1'b0),
    .grp_last   (1'b0),
    .grp_close  (1'b0),
    .grp_coef   (72'd0),
    .page_grant (1'b0),
    .page_none  (1'b0),
    .page_number(7'd0),
    .wr_ready   (1'b0),
    .wr_idle    (1'b1),
    .done_ready (1'b0)
  );

  scan_chain chain;

  initial begin
    int length;
    int cycles;

    if (!$value$plusargs("length0=%d", length)) begin
      $display("FAIL scan_shift: no length for the lane chain");
      $error("scan shift failed");
      $finish;
    end
    chain = new("lane chain", length, length + 64, 16'h3C5A);
    cycles = length + chain.pattern_bits;
    $display("scan: lane alone, shifting %0d cycles of %0.1f ns", cycles, PERIOD);

    // Drive on the falling edge, sample just before the rising edge
    for (int k = 0; k < cycles; k++) begin
      scan_in = chain.next_in();
      #(PERIOD / 2.0 - 0.5);
      chain.observe(k, scan_out);
      #(0.5);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end

    chain.report();
    if (chain.passed()) begin
      $display("PASS scan_shift");
    end else begin
      $display("FAIL scan_shift: lane chain");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
