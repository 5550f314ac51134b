// Lifting unit testbench

`timescale 1ns / 1ps

module tb_lifting;

  localparam int MAX_WORDS = 1 << 19;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        px_valid;
  logic [1:0]  px_kind;
  logic signed [13:0] px_sample;
  logic [9:0]  px_col;
  logic [11:0] px_row;
  logic [10:0] px_width;
  logic [12:0] px_height;
  logic [15:0] px_frame_no;

  logic        l1_valid;
  logic [15:0] l1_hl;
  logic [15:0] l1_lh;
  logic [15:0] l1_hh;
  logic [10:0] l1_row;
  logic [8:0]  l1_col;
  logic        l1_last;
  logic        ll1_valid;
  logic [15:0] ll1_coef;
  logic [10:0] ll1_row;
  logic [8:0]  ll1_col;
  logic        ll1_last;
  logic        ctl1_valid;
  logic [1:0]  ctl1_kind;
  logic [10:0] ctl1_width;
  logic [12:0] ctl1_height;
  logic [15:0] ctl1_frame_no;

  logic        l2_valid;
  logic [17:0] l2_ll;
  logic [17:0] l2_hl;
  logic [17:0] l2_lh;
  logic [17:0] l2_hh;
  logic [9:0]  l2_row;
  logic [7:0]  l2_col;
  logic        l2_last;
  logic        ctl2_valid;
  logic [1:0]  ctl2_kind;
  logic [10:0] ctl2_width;
  logic [12:0] ctl2_height;
  logic [15:0] ctl2_frame_no;

  logic [80:0] stimulus [MAX_WORDS];
  logic [87:0] expect_l1 [MAX_WORDS];
  logic [95:0] expect_l2 [MAX_WORDS];

  int l1_index = 0;
  int l2_index = 0;
  int errors = 0;
  int cycle = 0;
  int coefficients = 0;
  int tokens = 0;
  int gated_cycles = 0;
  int ctl1_cycle [$];
  int latency_max = 0;
  string folder;

  lifting_l1 u_l1 (.*);

  lifting_l2 u_l2 (
    .scan_en(1'b0),
    .*
  );

  always #4.3475 clk = !clk;

  // Report a mismatch, the first few in full
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Compare one output word with the next expected one
  task automatic check_l1(input logic [87:0] seen);
    logic [87:0] want;
    want = expect_l1[l1_index];
    if (want[87:86] == 2'd3) begin
      fail($sformatf("level 1 output beyond the expected stream: %h", seen));
      return;
    end

    // Settings travel only with a start token
    if (want[87:86] == 2'd2 && want[85:84] != 2'd1) begin
      seen[83:44] = '0;
      want[83:44] = '0;
    end
    if (seen != want) fail($sformatf("level 1 event %0d: got %h, expected %h", l1_index, seen, want));
    l1_index++;
  endtask

  task automatic check_l2(input logic [95:0] seen);
    logic [95:0] want;
    want = expect_l2[l2_index];
    if (want[95:94] == 2'd3) begin
      fail($sformatf("level 2 output beyond the expected stream: %h", seen));
      return;
    end
    if (want[95:94] == 2'd2 && want[93:92] != 2'd1) begin
      seen[91:52] = '0;
      want[91:52] = '0;
    end
    if (seen != want) fail($sformatf("level 2 event %0d: got %h, expected %h", l2_index, seen, want));
    l2_index++;
  endtask

  function automatic int max_of(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // Count the cycles in which level 2 is clocked
  always @(posedge u_l2.gated_clk) begin
    if (rst_n) gated_cycles++;
  end

  // Watch the outputs
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // Control outputs are known from reset on
      if ($isunknown({l1_valid, ll1_valid, ctl1_valid, l2_valid, ctl2_valid})) fail("unknown valid output");

      // Check the shared level-1 registers
      if (l1_valid !== ll1_valid || (l1_valid && (l1_row !== ll1_row || l1_col !== ll1_col || l1_last !== ll1_last)))
        fail("l1 and ll1 ports disagree");
      if (ll1_valid && ctl1_valid) fail("ll1 and ctl1 in one cycle");
      if (l2_valid && ctl2_valid) fail("l2 and ctl2 in one cycle");

      if (ll1_valid) begin
        check_l1({2'd1, ll1_row, ll1_col, ll1_last, 1'b0, ll1_coef, l1_hl, l1_lh, l1_hh});
        coefficients++;
      end
      if (ctl1_valid) begin
        check_l1({2'd2, ctl1_kind, ctl1_width, ctl1_height, ctl1_frame_no, 44'd0});
        ctl1_cycle.push_back(cycle);
        tokens++;
      end
      if (l2_valid) begin
        check_l2({2'd1, l2_row, l2_col, l2_last, 3'd0, l2_ll, l2_hl, l2_lh, l2_hh});
        coefficients++;
      end
      if (ctl2_valid) begin
        check_l2({2'd2, ctl2_kind, ctl2_width, ctl2_height, ctl2_frame_no, 52'd0});
        if (ctl1_cycle.size() == 0) fail("ctl2 token without a ctl1 token");
        else latency_max = max_of(latency_max, cycle - ctl1_cycle.pop_front());
      end

      // Watch the pair queue and the row store ports
      if (&u_l1.u_vertical.gen_queue.queue_valid && u_l1.u_vertical.in_valid && !u_l1.u_vertical.pop)
        fail("level 1 pair queue overflow");
      if (u_l1.u_vertical.store0_read_request && u_l1.u_vertical.store0_write) fail("level 1 store 0 read and write meet");
      if (u_l1.u_vertical.store1_read_request && u_l1.u_vertical.store1_write) fail("level 1 store 1 read and write meet");
      if (u_l2.u_vertical.store0_read_request && u_l2.u_vertical.store0_write) fail("level 2 store 0 read and write meet");
      if (u_l2.u_vertical.store1_read_request && u_l2.u_vertical.store1_write) fail("level 2 store 1 read and write meet");
    end
  end

  // Drive the stimulus
  initial begin
    int step;
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=FOLDER");
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expect_l1.hex"}, expect_l1);
    $readmemh({folder, "/expect_l2.hex"}, expect_l2);

    px_valid = 1'b0;
    px_kind = 2'd0;
    px_sample = '0;
    px_col = '0;
    px_row = '0;
    px_width = '0;
    px_height = '0;
    px_frame_no = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    step = 0;
    while (!stimulus[step][80]) begin
      @(negedge clk);
      {px_valid, px_kind, px_sample, px_col, px_row, px_width, px_height, px_frame_no} = stimulus[step][79:1];
      step++;
      if (step % 65536 == 0) $display("cycle %0d: %0d coefficient events checked", cycle, coefficients);
    end
    @(negedge clk);
    px_valid = 1'b0;
    repeat (200) @(negedge clk);

    // Every expected event must have arrived
    if (expect_l1[l1_index][87:86] != 2'd3) fail($sformatf("level 1 stopped at event %0d", l1_index));
    if (expect_l2[l2_index][95:94] != 2'd3) fail($sformatf("level 2 stopped at event %0d", l2_index));

    $display("%0d cycles, %0d coefficient events, %0d tokens, level 2 clocked in %0d cycles, ctl1 to ctl2 at most %0d cycles",
             cycle, coefficients, tokens, gated_cycles, latency_max);
    if (errors == 0) $display("PASS %s", folder);
    else $fatal(1, "FAIL %s: %0d errors", folder, errors);
    $finish;
  end

endmodule
