// Reset X check bench

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 8.695;
  localparam real PIX_PERIOD = 12.5;
  localparam real LINK_PERIOD = 10.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int OUTPUTS = 10;

  // Run settings
  real reset_ns = 40.0;
  real late_ns = 0.0;
  real run_ns = 3000.0;

  // Pins
  logic        core_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [13:0] pix_data = '0;
  logic        pix_line = 1'b0;
  logic        pix_frame = 1'b0;
  logic        pix_pkt = 1'b0;
  logic [15:0] link_data;
  logic        link_valid;
  logic        link_frame;
  logic        link_fclk;
  logic [3:0]  scan_out;
  logic        stat_alarm;
  logic        stat_error;
  logic        stat_busy;

  eudialyte dut (
    .pix_clk   (pix_clk),
    .pix_data  (pix_data),
    .pix_line  (pix_line),
    .pix_frame (pix_frame),
    .pix_pkt   (pix_pkt),
    .link_clk  (link_clk),
    .link_data (link_data),
    .link_valid(link_valid),
    .link_frame(link_frame),
    .link_fclk (link_fclk),
    .link_ready(1'b1),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out),
    .stat_alarm(stat_alarm),
    .stat_error(stat_error),
    .stat_busy (stat_busy)
  );

  // Clocks; a clock that has not started rests low
  bit  released = 1'b0;
  real release_time = 0.0;
  bit  side_clocks_on = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    wait (side_clocks_on);
    #(1.3);
    forever #(PIX_PERIOD / 2.0) pix_clk = !pix_clk;
  end

  initial begin
    wait (side_clocks_on);
    #(2.7);
    forever #(LINK_PERIOD / 2.0) link_clk = !link_clk;
  end

  // Domain settle points: a few rising edges after the release
  int core_edges = 0;
  int link_edges = 0;

  always @(posedge core_clk) if (released) core_edges++;
  always @(posedge link_clk) if (released) link_edges++;

  wire core_settled = core_edges >= SETTLE_CYCLES;
  wire link_settled = link_edges >= SETTLE_CYCLES;

  // Control outputs and their domains
  string names[OUTPUTS] = '{"stat_alarm", "stat_error", "stat_busy", "scan_out[0]", "scan_out[1]",
                            "scan_out[2]", "scan_out[3]", "link_valid", "link_frame", "link_fclk"};
  wire [OUTPUTS-1:0] values = {link_fclk, link_frame, link_valid, scan_out[3], scan_out[2],
                               scan_out[1], scan_out[0], stat_busy, stat_error, stat_alarm};
  wire [OUTPUTS-1:0] settled = {{3{link_settled}}, {7{core_settled}}};

  int  samples[OUTPUTS];
  int  unknown[OUTPUTS];
  real first_unknown[OUTPUTS];
  int  data_samples = 0;
  int  data_unknown_idle = 0;
  int  data_unknown_valid = 0;
  int  words_seen = 0;

  // Sample every output on a fine grid off the clock edges
  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end
    #(0.25);
    forever begin
      #(0.5);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (settled[i]) begin
          samples[i]++;
          if ($isunknown(values[i])) begin
            if (unknown[i] == 0) first_unknown[i] = $realtime;
            unknown[i]++;
          end
        end
      end
      if (link_settled) begin
        data_samples++;
        if ($isunknown(link_data) && link_valid === 1'b1) data_unknown_valid++;
        if ($isunknown(link_data) && link_valid !== 1'b1) data_unknown_idle++;
      end
    end
  end

  always @(posedge link_fclk) if (link_valid === 1'b1) words_seen++;

  // Status request packet on the pixel bus
  task automatic send_status_request();
    logic [7:0][13:0] words;
    words = '0;
    words[0] = {10'h1E5, 4'b0100};
    words[1] = 14'd1024;
    words[2] = 14'd24;
    words[3] = 14'd8;
    words[4] = 14'd16;
    words[7] = 14'h3FFF;
    for (int i = 0; i < 7; i++) words[7] ^= words[i];
    for (int i = 0; i < 8; i++) begin
      @(posedge pix_clk);
      #(2.0);
      pix_pkt = 1'b1;
      pix_data = words[i];
    end
    @(posedge pix_clk);
    #(2.0);
    pix_pkt = 1'b0;
    pix_data = '0;
  endtask

  initial begin
    int failed;

    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("late_ns=%f", late_ns));
    void'($value$plusargs("run_ns=%f", run_ns));
    $display("xcheck: rst_n low for %0.1f ns, pixel and link clocks %s", reset_ns,
             late_ns > 0.0 ? $sformatf("start %0.0f ns after the release", late_ns) : "running from the start");

    // Reset with every clock running, or with the core clock alone
    side_clocks_on = late_ns <= 0.0;
    #(20.0);
    if (reset_ns > 0.0) begin
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
    end
    released = 1'b1;
    release_time = $realtime;
    $display("xcheck: reset released at %0.3f ns", release_time);
    if (late_ns > 0.0) begin
      #(late_ns);
      $display("xcheck: pixel and link clocks start at %0.3f ns", $realtime);
      side_clocks_on = 1'b1;
    end

    // Ask for a status packet, so that the link carries words
    wait (link_settled && core_settled);
    repeat (12) @(posedge pix_clk);
    $display("xcheck: status request at %0.3f ns", $realtime);
    send_status_request();

    #(release_time + late_ns + run_ns - $realtime);
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        $display("xcheck: %s never sampled", names[i]);
        failed++;
      end else if (unknown[i] > 0) begin
        $display("xcheck: %s X or Z in %0d of %0d samples, first at %0.3f ns", names[i],
                 unknown[i], samples[i], first_unknown[i]);
        failed++;
      end else begin
        $display("xcheck: %s known in all %0d samples", names[i], samples[i]);
      end
    end
    $display("xcheck: link_data     X or Z in %0d of %0d samples with link_valid low, %0d with it high",
             data_unknown_idle, data_samples, data_unknown_valid);
    $display("xcheck: %0d link words seen", words_seen);
    if (data_unknown_valid > 0) failed++;

    // The data check needs words on the link
    if (words_seen == 0) begin
      $display("xcheck: no link word seen, so link_data went unchecked");
      failed++;
    end
    if (failed == 0) begin
      $display("PASS reset_xcheck");
    end else begin
      $display("FAIL reset_xcheck: %0d outputs unknown after reset", failed);
      $error("reset X check failed");
    end
    $finish;
  end

endmodule
