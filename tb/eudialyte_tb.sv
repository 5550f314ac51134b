`timescale 1ns/1ps
// Eudialyte-LWE top testbench

module eudialyte_tb;

  localparam string CASES = "tests/cases/";
  localparam real RESET_NS = 40.0;
  localparam int ROW_GAP = 8;
  localparam int STATUS_WORDS = 15;

  // Configuration packet commands
  localparam logic [3:0] APPLY = 4'b0001;
  localparam logic [3:0] CLEAR = 4'b0010;
  localparam logic [3:0] REQUEST = 4'b0100;

  // Reset values of the settings
  localparam int DEFAULT_WIDTH = 1024;
  localparam int DEFAULT_HEIGHT = 24;
  localparam int DEFAULT_ALARM = 8;
  localparam int DEFAULT_CLEAR = 16;

  // Error flags
  localparam int SEGMENT_CUT = 'h01;
  localparam int PRECINCT_DROPPED = 'h02;
  localparam int TRUNCATED = 'h04;
  localparam int DISCARDED = 'h08;
  localparam int BAD_PACKET = 'h10;
  localparam int LANE_OVERRUN = 'h20;

  // Phase relations of a reset release, and the least distance between edges compared
  localparam int PIXEL_BINDS = 0;
  localparam int CORE_BINDS = 1;
  localparam real EDGE_MARGIN = 0.25;

  // Workload high-water mark of the model's occupancy estimate, in pages.
  // The estimate works at row and word granularity, so the chip may differ by a few pages.
  localparam int MODEL_HIGH_WATER = 107;
  localparam int HIGH_WATER_TOLERANCE = 8;

  // Clocks and pins
  real core_period = 8.695;
  real pix_period = 12.5;
  real link_period = 10.0;
  bit clocks_started = 1'b0;
  bit core_running = 1'b1;
  bit pix_running = 1'b1;
  bit link_running = 1'b1;

  logic        core_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [13:0] pix_data;
  logic        pix_line;
  logic        pix_frame;
  logic        pix_pkt;
  logic [15:0] link_data;
  logic        link_valid;
  logic        link_frame;
  logic        link_fclk;
  logic        link_ready;
  logic [3:0]  scan_out;
  logic        stat_alarm;
  logic        stat_error;
  logic        stat_busy;

  logic check_enable = 1'b0;
  logic driver_abort = 1'b0;
  logic link_stall = 1'b0;
  logic ready_pause = 1'b0;
  bit   jitter_enable = 1'b0;

  assign link_ready = !(link_stall || ready_pause);

  // Run state
  string   test_name;
  string   inject;
  real     watchdog_us = 1000.0;
  int      seed = 1;
  logic [STATUS_WORDS-1:0][15:0] status;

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
    .link_ready(link_ready),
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

  pixel_driver u_driver (
    .pix_clk  (pix_clk),
    .abort    (driver_abort),
    .pix_data (pix_data),
    .pix_line (pix_line),
    .pix_frame(pix_frame),
    .pix_pkt  (pix_pkt)
  );

  link_receiver u_receiver (
    .link_clk    (link_clk),
    .link_fclk   (link_fclk),
    .rst_n       (rst_n),
    .check_enable(check_enable),
    .link_ready  (link_ready),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_frame  (link_frame)
  );

  status_monitor u_monitor (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .check_enable(check_enable),
    .stat_alarm  (stat_alarm),
    .stat_error  (stat_error),
    .stat_busy   (stat_busy)
  );

  // Clock generators; a stopped clock rests low
  initial begin
    wait (clocks_started);
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk) core_clk = !core_clk;
    end
  end

  initial begin
    wait (clocks_started);
    #(1.3);
    forever begin
      #(pix_period / 2.0);
      if (pix_running || pix_clk) pix_clk = !pix_clk;
    end
  end

  initial begin
    wait (clocks_started);
    #(3.1);
    forever begin
      #(link_period / 2.0);
      if (link_running || link_clk) link_clk = !link_clk;
    end
  end

  // Keep the rising edge times of core_clk and pix_clk
  localparam int EDGE_HISTORY = 64;
  realtime core_rise_time [EDGE_HISTORY];
  realtime pix_rise_time [EDGE_HISTORY];
  int      core_rises = 0;
  int      pix_rises = 0;

  always @(posedge core_clk) begin
    core_rise_time[core_rises % EDGE_HISTORY] = $realtime;
    core_rises++;
  end

  always @(posedge pix_clk) begin
    pix_rise_time[pix_rises % EDGE_HISTORY] = $realtime;
    pix_rises++;
  end

  // Short link_ready pauses at random, off every clock edge
  initial begin
    wait (clocks_started);
    forever begin
      #($urandom_range(3000, 300) * 1.0 + 0.37);
      if (jitter_enable) begin
        ready_pause = 1'b1;
        #($urandom_range(250, 15) * 1.0 + 0.21);
        ready_pause = 1'b0;
      end
    end
  end

  // Watchdog
  initial begin
    wait (clocks_started);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
  end

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: %s: %s (at %t)", test_name, reason, $realtime);
    $finish;
  endtask

  // End a run with a status request: no lane may have lost a group
  task automatic pass(input string summary);
    read_status("end of run");
    if ((int'(status[8]) & LANE_OVERRUN) != 0) begin
      fail($sformatf("error flags %h at the end of the run show a lane overrun", status[8]));
    end
    note("lane_overrun clear at the end of the run");
    $display("[%t] %s: %s", $realtime, test_name, summary);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic note(input string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endtask

  // Configuration packets
  function automatic logic [13:0] check_word(input logic [15:0][13:0] words);
    logic [13:0] check;
    check = 14'h3FFF;
    for (int i = 0; i < 7; i++) check ^= words[i];
    return check;
  endfunction

  function automatic logic [15:0][13:0] config_words(input logic [3:0] command, input int width,
                                                     input int height, input int alarm,
                                                     input int clear);
    logic [15:0][13:0] words;
    words = '0;
    words[0] = {10'h1E5, command};
    words[1] = 14'(width);
    words[2] = 14'(height);
    words[3] = 14'(alarm);
    words[4] = 14'(clear);
    words[7] = check_word(words);
    return words;
  endfunction

  task automatic send_settings(input int width, input int height, input int alarm = DEFAULT_ALARM,
                               input int clear = DEFAULT_CLEAR);
    u_driver.send_packet(config_words(APPLY, width, height, alarm, clear), 8, -1, -1);
    u_driver.idle(ROW_GAP - 1);
  endtask

  task automatic send_command(input logic [3:0] command);
    u_driver.send_packet(config_words(command, 0, 0, 0, 0), 8, -1, -1);
    u_driver.idle(ROW_GAP - 1);
  endtask

  // Frames from tests/cases
  task automatic load_case(input string name, input int base, input int first_frame);
    u_driver.load_image({CASES, name, ".img.hex"}, base);
    u_receiver.load_expected({CASES, name, ".exp.hex"}, first_frame);
  endtask

  task automatic send_frame(input string name, input int base);
    u_driver.load_rows({CASES, name, ".rows.hex"});
    note($sformatf("frame %s, %0d rows", name, u_driver.rows_loaded));
    u_driver.frame_begin();
    u_driver.idle(ROW_GAP);
    u_driver.send_rows(base, 0, 1, ROW_GAP);

    // Check stat_busy before any precinct opens
    if (!stat_busy && !driver_abort && rst_n) fail($sformatf("%s: stat_busy low while a frame is received", name));
    u_driver.send_rows(base, 1, u_driver.rows_loaded - 1, ROW_GAP);
    u_driver.frame_end();
    u_driver.idle(ROW_GAP);
  endtask

  // Reset pulse
  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // Hand the next drive point to the eighth rising pix_clk edge after now
  task automatic wait_first_access();
    repeat (7) @(posedge pix_clk);
  endtask

  // Judge the pins only after every clock has ticked in reset. A reset net that starts
  // low in a random start state gives no falling edge, so flip-flops clear on a clock edge.
  task automatic power_up();
    #(1.0);
    rst_n = 1'b0;
    #(RESET_NS - 5.0);
    check_enable = 1'b1;
    #(5.0);
    rst_n = 1'b1;
    wait_first_access();
  endtask

  // Status packets
  task automatic read_status(input string where);
    int requests_earlier;
    requests_earlier = u_receiver.status_requested;
    send_command(REQUEST);
    for (int i = 0; i < 10000; i++) begin
      if (u_receiver.status_requested > requests_earlier) break;
      #(10.0);
    end
    if (u_receiver.status_requested == requests_earlier) fail($sformatf("%s: no status packet after a request", where));
    for (int i = 0; i < STATUS_WORDS; i++) status[i] = u_receiver.status_last[i];
  endtask

  // Compare a requested status packet; fill < 0 skips the fill level
  function automatic string status_error(input logic [STATUS_WORDS-1:0][15:0] words, input int frame,
                                         input int width, input int height, input int alarm,
                                         input int clear, input int fill, input int flags,
                                         input int lost, input int dropped, input logic error_pin);
    int expected [12];
    string names [12];
    expected = '{0, frame, width, height, alarm, clear, fill, 0, flags, lost & 'hFFFF, lost >>> 16, dropped};
    names = '{"", "frame number", "width", "height", "alarm threshold", "clear threshold", "fill level", "",
              "error flags", "lost count low half", "lost count high half", "dropped count"};
    for (int i = 1; i < 12; i++) begin
      if (i == 7 || (i == 6 && fill < 0)) continue;
      if (int'(words[i]) != expected[i]) return $sformatf("status %s is %0d, expected %0d", names[i], words[i], expected[i]);
    end
    if (!words[12][1]) return $sformatf("status cause %0d lacks the request bit", words[12]);
    if (error_pin !== (flags != 0)) return $sformatf("stat_error is %b with error flags %h", error_pin, flags);
    return "";
  endfunction

  task automatic check_status(input string where, input int frame, input int width, input int height,
                              input int alarm, input int clear, input int fill, input int flags,
                              input int lost, input int dropped);
    string error;
    error = status_error(status, frame, inject == "status" ? width + 1 : width, height, alarm, clear, fill,
                         flags, lost, dropped, stat_error);
    if (error != "") fail({where, ": ", error});
  endtask

  // Wait until every expected precinct is in and the chip is idle
  task automatic wait_drained(input string where, input real limit_us);
    int quiet;
    quiet = 0;
    for (int i = 0; i < int'(limit_us * 10.0); i++) begin
      #(100.0);
      if (u_receiver.waiting_count() == 0 && !stat_busy && !u_receiver.in_packet) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet == 3) break;
    end
    if (quiet < 3) begin
      fail($sformatf("%s: not drained: %0d precincts awaited, stat_busy %b", where,
                     u_receiver.waiting_count(), stat_busy));
    end
    if (inject == "busy") fail($sformatf("%s: stat_busy low after the link drained", where));
  endtask

  // Wait until stat_busy falls, for runs that lose precincts
  task automatic wait_idle(input string where, input real limit_us);
    int quiet;
    quiet = 0;
    for (int i = 0; i < int'(limit_us * 10.0); i++) begin
      #(100.0);
      quiet = (!stat_busy && !u_receiver.in_packet) ? quiet + 1 : 0;
      if (quiet == 3) break;
    end
    if (quiet < 3) fail($sformatf("%s: stat_busy still high", where));
  endtask

  task automatic expect_all_exact(input string where);
    if (u_receiver.precincts_missing != 0 || u_receiver.precincts_lossy != 0) begin
      fail($sformatf("%s: %0d precincts missing, %0d cut", where, u_receiver.precincts_missing,
                     u_receiver.precincts_lossy));
    end
  endtask

  task automatic expect_no_alarm(input string where);
    if (inject == "alarm") begin
      if (u_monitor.alarm_rises == 0) fail($sformatf("%s: stat_alarm never rose", where));
    end
    if (u_monitor.alarm_rises != 0) fail($sformatf("%s: stat_alarm rose %0d times", where, u_monitor.alarm_rises));
  endtask

  // Check the high-water mark of the expected precincts first to last, sent after a clear
  // Every precinct holds all its pages at once before the reader frees any, and a
  // lone precinct gives the mark exactly. A page with no data word is never taken.
  task automatic check_high_water(input string where, input int first, input int last);
    int most;
    int total;
    most = 0;
    total = 0;
    for (int k = first; k <= last; k++) begin
      if (u_receiver.expected_pages(k) > most) most = u_receiver.expected_pages(k);
      total += u_receiver.expected_pages(k);
    end
    read_status(where);
    if (int'(status[7]) < most || int'(status[7]) > total || (first == last && int'(status[7]) != total)) begin
      fail($sformatf("%s: high-water mark %0d pages, the precincts take %0d at most and %0d together", where,
                     status[7], most, total));
    end
    note($sformatf("%s: high-water mark %0d pages, precincts of %0d to %0d", where, status[7], most, total));
  endtask

  // Run 1: sustained workload
  task automatic run_workload();
    int high_water;
    int cycles;
    load_case("workload", 0, 0);
    send_settings(1024, 24);
    send_frame("workload", 0);
    wait_drained("workload", 400.0);
    expect_all_exact("workload");
    if (u_receiver.status_frame_end == 0) fail("no status packet at the frame end");
    cycles = int'((u_receiver.last_precinct_time - u_driver.first_sample_time) / core_period);
    read_status("workload");
    check_status("workload", 0, 1024, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
    expect_no_alarm("workload");
    if (u_monitor.error_rises != 0) fail("stat_error rose");
    high_water = int'(status[7]);
    $display("FIGURE high_water_pages %0d", high_water);
    $display("FIGURE cycles %0d", cycles);
    if (inject == "figure") high_water += 50;
    if (high_water > MODEL_HIGH_WATER + HIGH_WATER_TOLERANCE ||
        high_water < MODEL_HIGH_WATER - HIGH_WATER_TOLERANCE) begin
      fail($sformatf("high-water mark %0d pages, model %0d within %0d", high_water, MODEL_HIGH_WATER,
                     HIGH_WATER_TOLERANCE));
    end
    pass($sformatf("%0d precincts bit-exact, no alarm, high-water mark %0d pages (model %0d)",
                   u_receiver.precincts_exact, high_water, MODEL_HIGH_WATER));
  endtask

  // Run 2: one sample per core cycle
  task automatic run_rate();
    int offered;
    int exact;
    int figure;
    int flags;
    int lossy_before;
    int missing_before;
    int samples_before;
    int lossy;
    int missing;
    u_receiver.allow_loss = 1'b1;
    load_case("rate", 0, 0);
    send_settings(1024, 24);
    send_frame("rate", 0);
    wait_idle("rate", 400.0);
    u_receiver.close_expected();
    offered = u_driver.samples_sent;
    exact = u_receiver.exact_samples;
    figure = int'((longint'(exact) * 1000) / longint'(offered));
    $display("FIGURE samples_per_kcycle %0d", figure);
    flags = (u_receiver.precincts_lossy != 0 ? SEGMENT_CUT : 0) |
            (u_receiver.precincts_missing != 0 ? PRECINCT_DROPPED : 0);
    read_status("rate");
    check_status("rate", 0, 1024, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, flags,
                 u_receiver.missing_samples, u_receiver.precincts_missing);
    if (u_receiver.marker_dropped_total != u_receiver.precincts_missing) begin
      fail($sformatf("markers count %0d drops, %0d precincts missing", u_receiver.marker_dropped_total,
                     u_receiver.precincts_missing));
    end
    note($sformatf("%0d of %0d samples in bit-exact precincts", u_receiver.exact_samples, offered));

    // Send noise at the same rate
    // The link falls behind, but no lane may lose a group.
    send_command(CLEAR);
    lossy_before = u_receiver.precincts_lossy;
    missing_before = u_receiver.precincts_missing;
    samples_before = u_receiver.missing_samples;
    load_case("workload", 32768, 1);
    send_settings(1024, 24);
    send_frame("workload", 32768);
    wait_idle("rate noise", 400.0);
    u_receiver.close_expected();
    lossy = u_receiver.precincts_lossy - lossy_before;
    missing = u_receiver.precincts_missing - missing_before;
    note($sformatf("noise frame: %0d precincts with cut segments, %0d dropped", lossy, missing));
    flags = (lossy != 0 ? SEGMENT_CUT : 0) | (missing != 0 ? PRECINCT_DROPPED : 0);
    read_status("rate noise");
    check_status("rate noise", 1, 1024, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, flags,
                 u_receiver.missing_samples - samples_before, missing);
    if (u_receiver.marker_dropped_total != u_receiver.precincts_missing) begin
      fail($sformatf("markers count %0d drops, %0d precincts missing", u_receiver.marker_dropped_total,
                     u_receiver.precincts_missing));
    end
    pass($sformatf("%0d of %0d samples in bit-exact precincts at pix_clk %0.3f ns, then a noise frame",
                   exact, offered, pix_period));
  endtask

  // Run 3: frame edges, with pairs that differ only in the bottom row, then a
  // frame whose HL1 and HH1 segments end on the last data word of a page
  task automatic run_edges();
    string name [9] = '{"edges_0", "edges_1", "edges_2", "edges_3", "edges_4", "edges_5", "edges_6", "edges_7",
                        "pages_0"};
    int width [9] = '{64, 64, 64, 64, 1024, 1024, 64, 64, 64};
    int height [9] = '{4, 4, 8, 8, 4, 4, 24, 24, 4};
    int first;
    int offset;
    offset = 0;
    jitter_enable = 1'b1;
    for (int i = 0; i < 9; i++) begin
      first = u_receiver.expected_packets;
      load_case(name[i], offset, i);
      send_command(CLEAR);
      send_settings(width[i], height[i]);
      send_frame(name[i], offset);
      offset += width[i] * height[i];

      // Drain first: a 1,024-wide precinct holds its slot for 40 us on the link
      wait_drained(name[i], 100.0);
      check_high_water(name[i], first, u_receiver.expected_packets - 1);
    end
    jitter_enable = 1'b0;
    expect_all_exact("edges");
    read_status("edges");
    check_status("edges", 8, 64, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
    expect_no_alarm("edges");
    pass($sformatf("%0d precincts of 9 frames bit-exact, high-water marks as coded, %0d words after link_ready fell",
                   u_receiver.precincts_exact, u_receiver.most_words_after_ready_fall));
  endtask

  // Run 4: long link stall at W = 64
  task automatic run_stall();
    int rises_before;
    int first_row;
    realtime rise_time;
    realtime drop_time;
    int dropped;
    u_receiver.allow_loss = 1'b1;
    load_case("edges_6", 0, 0);
    send_settings(64, 24);
    rises_before = u_monitor.alarm_rises;
    link_stall = 1'b1;
    send_frame("edges_6", 0);
    #(2000.0);
    link_stall = 1'b0;
    wait_idle("stall", 200.0);
    u_receiver.close_expected();
    dropped = u_receiver.precincts_missing;
    note($sformatf("%0d precincts received, %0d dropped", u_receiver.precincts_exact, dropped));

    // Check the alarm against the first loss
    if (u_receiver.precincts_lossy != 0) fail($sformatf("%0d precincts have cut segments", u_receiver.precincts_lossy));
    if (dropped < 2) fail($sformatf("%0d precincts dropped, the stall should drop more than one", dropped));
    if (u_monitor.alarm_rises == rises_before) fail("stat_alarm never rose");
    rise_time = u_monitor.alarm_rise_time[rises_before];
    first_row = 4 * u_receiver.first_missing_index + 2;
    drop_time = u_driver.row_time[first_row];
    note($sformatf("stat_alarm rose at %0.1f ns, row %0d opened precinct %0d at %0.1f ns", rise_time, first_row,
                   u_receiver.first_missing_index, drop_time));
    if (rise_time >= drop_time) fail("stat_alarm rose after the first drop");

    // Check the marker and the counts
    if (u_receiver.markers_received != 1) fail($sformatf("%0d marker packets, expected one", u_receiver.markers_received));
    if (int'(u_receiver.marker_last[1]) != u_receiver.first_missing_frame ||
        int'(u_receiver.marker_last[2]) != u_receiver.first_missing_index ||
        int'(u_receiver.marker_last[3]) != dropped + (inject == "marker")) begin
      fail($sformatf("marker says frame %0d index %0d count %0d, missing frame %0d from index %0d, %0d precincts",
                     u_receiver.marker_last[1], u_receiver.marker_last[2], u_receiver.marker_last[3],
                     u_receiver.first_missing_frame, u_receiver.first_missing_index, dropped));
    end
    read_status("stall");
    check_status("stall", 0, 64, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, PRECINCT_DROPPED,
                 u_receiver.missing_samples, dropped);
    if (stat_alarm) fail("stat_alarm still high after the link drained");

    // Check that the next frame goes through whole
    u_receiver.allow_loss = 1'b0;
    load_case("edges_7", 2048, 1);
    send_settings(64, 24);
    send_frame("edges_7", 2048);
    wait_drained("stall", 100.0);
    pass($sformatf("alarm %0.1f ns ahead of the first drop, marker of %0d drops agrees, next frame bit-exact",
                   drop_time - rise_time, dropped));
  endtask

  // Run 5: link pause in the last row of the workload
  task automatic run_lastpause();
    realtime pause_start;
    realtime alarm_time;
    load_case("workload", 0, 0);
    send_settings(1024, 24);
    fork
      send_frame("workload", 0);
      begin
        wait (u_driver.row_count == DEFAULT_HEIGHT - 1 && pix_line);
        link_stall = 1'b1;
        pause_start = $realtime;
        note("link paused in the last row");
        for (int i = 0; i < 3000; i++) begin
          @(posedge core_clk);
          if (stat_alarm) break;
        end
        alarm_time = $realtime;
        if (!stat_alarm) fail("stat_alarm did not rise during the pause");
        #(200.0);
        link_stall = 1'b0;
        note($sformatf("alarm %0.1f ns into the pause, link resumed", alarm_time - pause_start));
      end
    join
    wait_drained("lastpause", 400.0);
    expect_all_exact("lastpause");
    read_status("lastpause");
    check_status("lastpause", 0, 1024, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
    if (stat_alarm) fail("stat_alarm still high after the link drained");
    pass($sformatf("alarm after %0.1f ns of pause, %0d precincts bit-exact, high-water mark %0d pages",
                   alarm_time - pause_start, u_receiver.precincts_exact, status[7]));
  endtask

  // Run 6: frame cut short, then a full frame
  task automatic run_cut();
    load_case("cut_0", 0, 0);
    load_case("cut_1", 2048, 1);
    jitter_enable = 1'b1;
    send_settings(64, 24);
    send_frame("cut_0", 0);
    send_settings(64, 24);
    send_frame("cut_1", 2048);
    wait_drained("cut", 100.0);
    jitter_enable = 1'b0;
    expect_all_exact("cut");
    read_status("cut");
    check_status("cut", 1, 64, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, TRUNCATED, 11 * 64, 0);
    pass($sformatf("%0d precincts bit-exact, %0d truncated headers, no pages left in use",
                   u_receiver.precincts_exact, u_receiver.truncated_received));
  endtask

  // Run 7: short, long and extra rows
  task automatic rows_case(input string name, input int frame, input int flags, input int lost);
    int errors_before;
    errors_before = u_monitor.error_rises;
    load_case({name, "_0"}, 0, frame);
    load_case({name, "_1"}, 2048, frame + 1);
    send_settings(64, 24);
    send_frame({name, "_0"}, 0);
    send_settings(64, 24);
    send_frame({name, "_1"}, 2048);
    wait_drained(name, 100.0);
    expect_all_exact(name);
    read_status(name);
    check_status(name, frame + 1, 64, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, flags, lost, 0);
    if (u_monitor.error_rises == errors_before) fail($sformatf("%s: stat_error never rose", name));
    send_command(CLEAR);
    read_status({name, " cleared"});
    check_status({name, " cleared"}, frame + 1, 64, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
    if (status[7] != 16'd0) fail($sformatf("%s: high-water mark %0d after a clear with the buffer empty", name, status[7]));
  endtask

  task automatic run_rows();
    jitter_enable = 1'b1;
    rows_case("shortrow", 0, TRUNCATED, 18 * 64);
    rows_case("longrow", 2, DISCARDED, 6);
    rows_case("extrarows", 4, DISCARDED, 2 * 64);
    jitter_enable = 1'b0;
    pass($sformatf("%0d precincts bit-exact, %0d truncated headers, flags and lost counts as specified",
                   u_receiver.precincts_exact, u_receiver.truncated_received));
  endtask

  // Run 8: configuration packets
  task automatic bad_packet(input string what, input logic [15:0][13:0] words, input int count,
                            input int line_at, inout int frame);
    int errors_before;
    errors_before = u_monitor.error_rises;
    note($sformatf("bad packet: %s", what));
    u_driver.send_packet(words, count, line_at, -1);
    u_driver.idle(ROW_GAP - 1);

    // Frame with the old settings
    u_receiver.load_expected({CASES, "edges_0.exp.hex"}, frame);
    send_frame("edges_0", 0);
    frame++;
    wait_drained(what, 50.0);
    read_status(what);
    check_status(what, frame - 1, 64, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0, BAD_PACKET, 0, 0);
    if (u_monitor.error_rises == errors_before) fail($sformatf("%s: stat_error never rose", what));
    send_command(CLEAR);
    read_status({what, ", cleared"});
    check_status({what, ", cleared"}, frame - 1, 64, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
  endtask

  task automatic run_packets();
    logic [15:0][13:0] good;
    logic [15:0][13:0] words;
    string what;
    int count;
    int line_at;
    int frame;
    int width;
    int height;
    int alarm;
    int clear;
    frame = 0;
    u_driver.load_image({CASES, "edges_0.img.hex"}, 0);
    u_driver.load_image({CASES, "edges_2.img.hex"}, 256);

    // Settings wait for the next frame start
    send_settings(64, 4);
    read_status("settings pending");
    check_status("settings pending", 0, DEFAULT_WIDTH, DEFAULT_HEIGHT, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
    u_receiver.load_expected({CASES, "edges_0.exp.hex"}, frame);
    send_frame("edges_0", 0);
    frame++;
    wait_drained("first frame", 50.0);
    read_status("settings applied");
    check_status("settings applied", 0, 64, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);

    // Cut, malformed and out-of-range packets, each trying 64 x 8
    good = config_words(APPLY, 64, 8, DEFAULT_ALARM, DEFAULT_CLEAR);
    for (int i = 0; i < 19; i++) begin
      words = good;
      count = 8;
      line_at = -1;
      case (i)
        0: begin what = "pix_pkt falls after five words"; count = 5; end
        1: begin what = "pix_pkt high for nine words"; count = 9; end
        2: begin what = "pix_line rises in word 3"; line_at = 3; end
        3: begin what = "corrupt check word"; words[7] ^= 14'h0001; end
        4: begin what = "wrong key"; words[0][13:4] = 10'h1E4; words[7] = check_word(words); end
        5: begin what = "bit 3 of word 0 set"; words[0][3] = 1'b1; words[7] = check_word(words); end
        6: begin what = "word 5 not zero"; words[5] = 14'h0001; words[7] = check_word(words); end
        7: begin what = "upper width bit set"; words[1][11] = 1'b1; words[7] = check_word(words); end
        8: begin what = "width 1040"; words = config_words(APPLY, 1040, 8, 8, 16); end
        9: begin what = "width 24"; words = config_words(APPLY, 24, 8, 8, 16); end
        10: begin what = "width 72"; words = config_words(APPLY, 72, 8, 8, 16); end
        11: begin what = "height 0"; words = config_words(APPLY, 64, 0, 8, 16); end
        12: begin what = "height 4098"; words = config_words(APPLY, 64, 4098, 8, 16); end
        13: begin what = "height 6"; words = config_words(APPLY, 64, 6, 8, 16); end
        14: begin what = "alarm threshold 7"; words = config_words(APPLY, 64, 8, 7, 16); end
        15: begin what = "alarm threshold 0"; words = config_words(APPLY, 64, 8, 0, 16); end
        16: begin what = "alarm threshold 128"; words = config_words(APPLY, 64, 8, 128, 129); end
        17: begin what = "clear threshold equal to the alarm threshold"; words = config_words(APPLY, 64, 8, 20, 20); end
        default: begin what = "clear threshold 200"; words = config_words(APPLY, 64, 8, 8, 200); end
      endcase
      bad_packet(what, words, count, line_at, frame);
    end

    // Single set bits in zero fields, the key and the check word
    good = config_words(APPLY, 64, 4, DEFAULT_ALARM, DEFAULT_CLEAR);
    for (int i = 0; i < 69; i++) begin
      words = good;
      if (i < 1) words[0][3] = 1'b1;
      else if (i < 4) words[1][10 + i] = 1'b1;
      else if (i < 5) words[2][13] = 1'b1;
      else if (i < 11) words[3][i + 3] = 1'b1;
      else if (i < 17) words[4][i - 3] = 1'b1;
      else if (i < 31) words[5][i - 17] = 1'b1;
      else if (i < 45) words[6][i - 31] = 1'b1;
      else if (i < 55) words[0][i - 41] = !words[0][i - 41];
      if (i < 55) words[7] = check_word(words);
      else words[7][i - 55] = !words[7][i - 55];
      u_driver.send_packet(words, 8, -1, -1);
      u_driver.idle(ROW_GAP - 1);
      read_status($sformatf("bit sweep packet %0d", i));
      check_status($sformatf("bit sweep packet %0d", i), frame - 1, 64, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0,
                   BAD_PACKET, 0, 0);
      send_command(CLEAR);
    end
    note("69 packets with one wrong bit dropped");

    // Boundary settings are taken: an empty frame puts them in force
    for (int i = 0; i < 4; i++) begin
      case (i)
        0: begin width = 1024; height = 4096; alarm = 127; clear = 128; end
        1: begin width = 64; height = 4; alarm = 8; clear = 9; end
        2: begin width = 1008; height = 4092; alarm = 126; clear = 127; end
        default: begin width = 80; height = 12; alarm = 100; clear = 101; end
      endcase
      note($sformatf("settings %0d x %0d, thresholds %0d and %0d, then an empty frame", width, height, alarm,
                     clear));
      send_settings(width, height, alarm, clear);
      u_driver.frame_begin();
      u_driver.idle(ROW_GAP);
      u_driver.frame_end();
      u_driver.idle(ROW_GAP);
      frame++;
      read_status("boundary settings");
      check_status("boundary settings", frame - 1, width, height, alarm, clear, 0, TRUNCATED, width * height, 0);
      send_command(CLEAR);
    end
    send_settings(64, 4);

    // Frame start inside a packet: the packet is dropped, the frame is taken
    note("bad packet: pix_frame rises in word 4");
    u_receiver.load_expected({CASES, "edges_0.exp.hex"}, frame);
    u_driver.load_rows({CASES, "edges_0.rows.hex"});
    u_driver.send_packet(good, 8, -1, 4);
    u_driver.idle(ROW_GAP);
    u_driver.send_rows(0, 0, 4, ROW_GAP);
    u_driver.frame_end();
    u_driver.idle(ROW_GAP);
    frame++;
    wait_drained("frame start inside a packet", 50.0);
    read_status("frame start inside a packet");
    check_status("frame start inside a packet", frame - 1, 64, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0,
                 BAD_PACKET, 0, 0);
    send_command(CLEAR);

    // Packet between rows applies at the next frame
    note("settings 64 x 8, alarm 120, clear 128, sent between two rows");
    u_receiver.load_expected({CASES, "edges_0.exp.hex"}, frame);
    u_driver.load_rows({CASES, "edges_0.rows.hex"});
    u_driver.frame_begin();
    u_driver.idle(ROW_GAP);
    u_driver.send_rows(0, 0, 2, ROW_GAP);
    send_settings(64, 8, 120, 128);
    u_driver.send_rows(0, 2, 2, ROW_GAP);
    u_driver.frame_end();
    u_driver.idle(ROW_GAP);
    frame++;
    wait_drained("packet inside a frame", 50.0);
    read_status("packet inside a frame");
    check_status("packet inside a frame", frame - 1, 64, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);

    // Alarm at 120 free pages: the stalled frame raises it, the drain clears it
    u_receiver.load_expected({CASES, "edges_2.exp.hex"}, frame);
    link_stall = 1'b1;
    send_frame("edges_2", 256);
    frame++;
    #(1000.0);
    if (!stat_alarm) fail("stat_alarm low with at least 8 pages in use and the alarm threshold at 120");
    link_stall = 1'b0;
    wait_drained("alarm thresholds", 50.0);
    if (stat_alarm) fail("stat_alarm high with the buffer empty and the clear threshold at 128");
    read_status("new thresholds");
    check_status("new thresholds", frame - 1, 64, 8, 120, 128, 0, 0, 0, 0);
    pass($sformatf("89 bad packets dropped with the old settings kept, boundary settings taken, %0d frames",
                   frame));
  endtask

  // Run 9: settings travel with their frame
  task automatic run_settings();
    realtime second_start;
    load_case("settings_0", 0, 0);
    load_case("settings_1", 8192, 1);
    send_settings(1024, 8);
    u_driver.load_rows({CASES, "settings_0.rows.hex"});
    u_driver.frame_begin();
    u_driver.idle(ROW_GAP);
    u_driver.send_rows(0, 0, 8, ROW_GAP);
    u_driver.frame_end();

    // Settings for the next frame, which starts right behind the packet
    u_driver.send_packet(config_words(APPLY, 64, 8, DEFAULT_ALARM, DEFAULT_CLEAR), 8, -1, -1);
    second_start = $realtime;
    send_frame("settings_1", 8192);
    wait_drained("settings", 300.0);
    expect_all_exact("settings");
    if (u_receiver.precinct_time(1) <= second_start) begin
      fail("the last precinct of the first frame left before the second frame started");
    end
    read_status("settings");
    check_status("settings", 1, 64, 8, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
    pass($sformatf("%0d precincts bit-exact, each with its own frame's size", u_receiver.precincts_exact));
  endtask

  // Run 10: resets
  task automatic check_power_up_state(input string where, input int fill);
    read_status(where);
    check_status(where, 0, DEFAULT_WIDTH, DEFAULT_HEIGHT, DEFAULT_ALARM, DEFAULT_CLEAR, fill, 0, 0, 0);
    if (status[7] != 16'd0) fail($sformatf("%s: high-water mark %0d after reset", where, status[7]));
  endtask

  task automatic reset_in_traffic(input int step, input bit link_side);
    real offset;
    bit hit;
    offset = link_side ? link_period * step / 8.0 + 0.13 : pix_period * step / 8.0 + 0.13;
    hit = 1'b0;
    u_receiver.load_expected({CASES, "edges_2.exp.hex"}, 0);
    fork
      begin
        send_settings(64, 8);
        send_frame("edges_2", 256);
      end
      begin
        for (int i = 0; i < 20000; i++) begin
          @(posedge core_clk);
          if (link_side ? (u_receiver.in_packet && link_valid) : (u_driver.row_count == 5 && pix_line)) begin
            hit = 1'b1;
            break;
          end
        end
        if (!hit) fail("no traffic to reset");
        if (link_side) @(posedge link_clk);
        else @(posedge pix_clk);
        #(offset);
        driver_abort = 1'b1;
        pulse_reset(RESET_NS);
      end
    join
    driver_abort = 1'b0;
    u_receiver.abandon_expected();
    if (link_side) note($sformatf("reset %0.2f ns after a link clock edge, inside a packet", offset));
    else note($sformatf("reset %0.2f ns after a pixel clock edge, inside a row", offset));
    wait_first_access();
  endtask

  // First rising edge after time t of a clock that rose at last, every period
  function automatic realtime rise_after(input realtime last, input realtime period, input realtime t);
    return last + period * ($floor((t - last) / period) + 1.0);
  endfunction

  function automatic realtime distance(input realtime a, input realtime b);
    return a > b ? a - b : b - a;
  endfunction

  // Check the edges that follow a release time against a phase relation
  // Index 1 is the first rising edge after the release. The release leaves
  // the pixel side in charge when P2 comes after C3, and the core side when a
  // pixel edge from P3 on falls between C2 and C3.
  function automatic bit release_fits(input int relation, input realtime release_time);
    realtime core_step;
    realtime pix_step;
    realtime core [4];
    realtime pix [7];
    bit between;
    core_step = core_rise_time[(core_rises - 1) % EDGE_HISTORY] - core_rise_time[(core_rises - 2) % EDGE_HISTORY];
    pix_step = pix_rise_time[(pix_rises - 1) % EDGE_HISTORY] - pix_rise_time[(pix_rises - 2) % EDGE_HISTORY];
    core[1] = rise_after(core_rise_time[(core_rises - 1) % EDGE_HISTORY], core_step, release_time);
    pix[1] = rise_after(pix_rise_time[(pix_rises - 1) % EDGE_HISTORY], pix_step, release_time);
    for (int i = 2; i < 4; i++) core[i] = core[i - 1] + core_step;
    for (int j = 2; j < 7; j++) pix[j] = pix[j - 1] + pix_step;
    if (core[1] - release_time < EDGE_MARGIN || pix[1] - release_time < EDGE_MARGIN) return 1'b0;
    between = 1'b0;
    for (int j = 1; j < 7; j++) begin
      if (distance(pix[j], core[2]) < EDGE_MARGIN || distance(pix[j], core[3]) < EDGE_MARGIN) return 1'b0;
      if (j >= 3 && pix[j] > core[2] && pix[j] < core[3]) between = 1'b1;
    end
    return relation == PIXEL_BINDS ? pix[2] > core[3] : between;
  endfunction

  // Find the first release time, 40 ns or more ahead, that meets a phase relation
  task automatic find_release(input int relation, output realtime release_time);
    realtime core_step;
    @(posedge core_clk);
    #(0.01);
    core_step = core_rise_time[(core_rises - 1) % EDGE_HISTORY] - core_rise_time[(core_rises - 2) % EDGE_HISTORY];
    for (int n = 6; n < 1000; n++) begin
      for (int tenth = 3; tenth < int'(core_step * 10.0) - 2; tenth++) begin
        release_time = core_rise_time[(core_rises - 1) % EDGE_HISTORY] + n * core_step - tenth * 0.1;
        if (release_fits(relation, release_time)) return;
      end
    end
    fail("no release time meets the phase relation");
  endtask

  // Put pix_clk on the core period, its rising edges 2 ns or more from core_clk's
  // The half period under way at the change keeps its old length.
  task automatic pix_to_core_period();
    realtime rise;
    realtime offset;
    forever begin
      @(posedge pix_clk);
      #(0.01);
      rise = pix_rise_time[(pix_rises - 1) % EDGE_HISTORY] + pix_period / 2.0 + core_period / 2.0;
      offset = rise - core_rise_time[(core_rises - 1) % EDGE_HISTORY];
      offset -= core_period * $floor(offset / core_period);
      if (offset > 2.0 && offset < core_period - 2.0) break;
    end
    pix_period = core_period;
    repeat (3) @(posedge pix_clk);
    note($sformatf("pix_clk on the core period, rising %0.2f ns after core_clk", offset));
  endtask

  // Release rst_n at a phase relation and offer a frame start or a status request at the boundary
  // P is the first pix_clk edge after both C3 and P2. A line sampled high at
  // P + 2 must be taken, and one sampled high at P + 1 ignored.
  task automatic reset_boundary(input int relation, input bit packet, input bit early);
    realtime release_time;
    realtime pix [16];
    realtime core_second;
    realtime core_third;
    int core_first;
    int count;
    int requests_before;
    string side;
    string offered;
    string where;
    side = relation == PIXEL_BINDS ? "pixel side" : "core side";
    offered = packet ? "packet" : "frame start";
    where = $sformatf("%s, %s at P + %0d, pix_clk %0.3f ns", side, offered, early ? 1 : 2, pix_period);

    // Release at the chosen phase after a reset of minimum length
    find_release(relation, release_time);
    #(release_time - RESET_NS - $realtime);
    pulse_reset(RESET_NS);
    core_first = core_rises;

    // Count to the boundary edge P
    count = 0;
    do begin
      @(posedge pix_clk);
      count++;
      pix[count] = $realtime;
    end while (count < 15 && (count < 3 || core_rises - core_first < 3));
    core_second = core_rise_time[(core_first + 1) % EDGE_HISTORY];
    core_third = core_rise_time[(core_first + 2) % EDGE_HISTORY];

    // Offer the frame start or the packet at P + 1 or P + 2
    if (early) u_driver.start_at_current_edge();
    requests_before = u_receiver.status_requested;
    if (packet) begin
      send_command(REQUEST);
    end else begin
      u_driver.frame_begin();
      u_driver.idle(ROW_GAP);
      u_driver.frame_end();
      u_driver.idle(ROW_GAP);
    end

    // Check that the release met the phase relation
    if (distance(pix[count], core_third) < EDGE_MARGIN || distance(pix[count - 1], core_third) < EDGE_MARGIN ||
        (relation == PIXEL_BINDS ? count != 3 || pix[2] < core_third : count == 3 || pix[count - 1] < core_second)) begin
      fail($sformatf("%s: release missed the phase relation: P%0d at %0.2f ns, C2 %0.2f ns, C3 %0.2f ns", where,
                     count, pix[count] - release_time, core_second - release_time, core_third - release_time));
    end
    note($sformatf("%s: released at %t, P = P%0d at +%0.2f ns, C3 at +%0.2f ns", where, release_time, count,
                   pix[count] - release_time, core_third - release_time));

    // Check that the chip took or ignored it
    if (packet) begin
      wait_drained(where, 20.0);
      if (u_receiver.status_requested != requests_before + !early) begin
        fail($sformatf("%s: %0d status packets, expected %0d", where, u_receiver.status_requested - requests_before,
                       !early));
      end
      check_power_up_state(where, 0);
    end else if (early) begin
      check_power_up_state(where, 0);
    end else begin
      read_status(where);
      check_status(where, 0, DEFAULT_WIDTH, DEFAULT_HEIGHT, DEFAULT_ALARM, DEFAULT_CLEAR, 0, TRUNCATED,
                   DEFAULT_WIDTH * DEFAULT_HEIGHT, 0);
    end
  endtask

  task automatic run_resets();
    u_driver.load_image({CASES, "edges_0.img.hex"}, 0);
    u_driver.load_image({CASES, "edges_2.img.hex"}, 256);
    check_power_up_state("power-up", 0);
    for (int step = 0; step < 16; step++) begin
      reset_in_traffic(step % 8, step >= 8);
      if (step % 2 == 0) begin
        // Packet in the first cycle allowed
        check_power_up_state($sformatf("reset %0d", step), 0);
        u_receiver.load_expected({CASES, "edges_0.exp.hex"}, 0);
      end else begin
        // Frame start in the first cycle allowed, cut by a short row
        u_driver.frame_begin();
        u_driver.idle(ROW_GAP);
        u_driver.send_row(0, 16);
        u_driver.idle(ROW_GAP);
        u_driver.frame_end();
        u_driver.idle(ROW_GAP);
        read_status($sformatf("reset %0d", step));
        check_status($sformatf("reset %0d", step), 0, DEFAULT_WIDTH, DEFAULT_HEIGHT, DEFAULT_ALARM,
                     DEFAULT_CLEAR, 0, TRUNCATED, DEFAULT_WIDTH * DEFAULT_HEIGHT, 0);
        u_receiver.load_expected({CASES, "edges_0.exp.hex"}, 1);
      end
      send_settings(64, 4);
      send_frame("edges_0", 0);
      wait_drained($sformatf("reset %0d", step), 50.0);
    end
    expect_all_exact("resets");

    // Release boundary at three phase relations, the last with pix_clk on the core period
    for (int relation = 0; relation < 3; relation++) begin
      if (relation == 2) pix_to_core_period();
      for (int offer = 0; offer < 4; offer++) begin
        reset_boundary(relation == 0 ? PIXEL_BINDS : CORE_BINDS, offer >= 2, offer % 2 == 1);
      end
    end
    pass($sformatf({"16 resets of 40 ns across a pixel period and a link word, %0d precincts bit-exact after them, ",
                    "12 releases at three phases with input taken at P + 2 and ignored at P + 1"},
                   u_receiver.precincts_exact));
  endtask

  // Run 11: stopped clocks across reset
  task automatic run_clockstop();
    int requests_before;
    int busy_low;
    int status_before;
    int precincts_before;
    u_driver.load_image({CASES, "edges_0.img.hex"}, 0);
    u_driver.load_image({CASES, "edges_2.img.hex"}, 256);

    // Pixel clock stopped across reset, restarted with 8 idle cycles
    note("pix_clk stopped across reset");
    pix_running = 1'b0;
    #(100.0);
    pulse_reset(RESET_NS);
    #(300.0);
    pix_running = 1'b1;
    wait_first_access();
    u_driver.frame_begin();
    u_driver.idle(ROW_GAP);
    u_driver.send_row(1024, DEFAULT_WIDTH);
    u_driver.idle(ROW_GAP);
    u_driver.send_row(2048, DEFAULT_WIDTH);
    u_driver.idle(ROW_GAP);
    u_driver.send_row(0, 16);
    u_driver.idle(ROW_GAP);
    u_driver.frame_end();
    u_driver.idle(ROW_GAP);
    u_receiver.expect_truncated(0, 0, DEFAULT_WIDTH, DEFAULT_HEIGHT);
    wait_drained("pixel clock restart", 50.0);
    read_status("pixel clock restart");
    check_status("pixel clock restart", 0, DEFAULT_WIDTH, DEFAULT_HEIGHT, DEFAULT_ALARM, DEFAULT_CLEAR, 0,
                 TRUNCATED, (DEFAULT_HEIGHT - 2) * DEFAULT_WIDTH, 0);

    // Link clock stopped across reset: packets wait in the buffer
    note("link_clk stopped across reset");
    link_running = 1'b0;
    #(100.0);
    pulse_reset(RESET_NS);
    wait_first_access();
    requests_before = u_receiver.status_requested;
    u_receiver.load_expected({CASES, "edges_2.exp.hex"}, 0);
    send_settings(64, 8);
    send_frame("edges_2", 256);
    send_command(REQUEST);
    busy_low = 0;
    for (int i = 0; i < 1000; i++) begin
      @(posedge core_clk);
      busy_low += !stat_busy;
    end
    if (busy_low != 0) fail($sformatf("stat_busy low for %0d cycles with packets waiting", busy_low));
    if (u_receiver.waiting_count() != 2) fail("precinct packets left with link_clk stopped");
    link_running = 1'b1;
    wait_drained("link clock restart", 50.0);
    if (u_receiver.status_requested != requests_before + 1) begin
      fail("the status request made while link_clk was stopped did not arrive once");
    end
    read_status("link clock restart");
    check_status("link clock restart", 0, 64, 8, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);

    // Frame running when reset ends is ignored to its end
    note("reset inside a running frame");
    u_receiver.load_expected({CASES, "edges_2.exp.hex"}, 1);
    fork
      begin
        send_settings(64, 8);
        send_frame("edges_2", 256);
      end
      begin
        wait (u_driver.row_count == 2 && pix_line);
        pulse_reset(RESET_NS);
      end
    join
    u_receiver.abandon_expected();
    check_power_up_state("frame ignored after reset", 0);
    u_receiver.load_expected({CASES, "edges_0.exp.hex"}, 0);
    send_settings(64, 4);
    send_frame("edges_0", 0);
    wait_drained("frame after the ignored one", 50.0);

    // Core clock stopped across reset: the pixel side takes nothing
    // A settings packet, a status request and a whole frame come while the core
    // domain is in reset, and core_clk restarts inside a second frame.
    note("core_clk stopped across reset");
    core_running = 1'b0;
    #(100.0);
    status_before = u_receiver.status_received;
    precincts_before = u_receiver.precincts_received;
    pulse_reset(RESET_NS);
    wait_first_access();
    send_settings(64, 8);
    send_command(REQUEST);
    u_driver.load_rows({CASES, "edges_2.rows.hex"});
    u_driver.frame_begin();
    u_driver.idle(ROW_GAP);
    u_driver.send_rows(256, 0, 8, ROW_GAP);
    u_driver.frame_end();
    u_driver.idle(ROW_GAP);
    if (u_receiver.status_received != status_before || u_receiver.precincts_received != precincts_before ||
        u_receiver.in_packet) begin
      fail("a packet left the link with core_clk stopped");
    end
    fork
      begin
        u_driver.frame_begin();
        u_driver.idle(ROW_GAP);
        u_driver.send_rows(256, 0, 8, ROW_GAP);
        u_driver.frame_end();
        u_driver.idle(ROW_GAP);
      end
      begin
        wait (u_driver.row_count == 2 && pix_line);
        core_running = 1'b1;
        note("core_clk restarted inside a frame");
      end
    join
    check_power_up_state("core clock restart", 0);
    u_receiver.load_expected({CASES, "edges_0.exp.hex"}, 0);
    send_settings(64, 4);
    send_frame("edges_0", 0);
    wait_drained("frame after the core clock restart", 50.0);
    pass($sformatf("each clock stopped across reset, running frames ignored, %0d precincts bit-exact",
                   u_receiver.precincts_exact));
  endtask

  // Run 12: page exhaustion under a link stall at W = 1,024
  task automatic run_pagecut();
    int rises_before;
    int flags;
    u_receiver.allow_loss = 1'b1;
    u_driver.load_image({CASES, "workload.img.hex"}, 0);

    // Cut a frame short behind two status packets
    // The packets hold its truncated header, so the cut precinct gives back its
    // pages only after the next frame has taken pages of its own.
    link_stall = 1'b1;
    send_command(REQUEST);
    send_command(REQUEST);
    send_settings(1024, 24);
    u_driver.load_rows({CASES, "workload.rows.hex"});
    u_driver.frame_begin();
    u_driver.idle(ROW_GAP);
    u_driver.send_rows(0, 0, 4, ROW_GAP);
    u_driver.frame_end();
    u_driver.idle(ROW_GAP);
    u_receiver.expect_truncated(0, 0, 1024, 24);
    u_receiver.load_expected({CASES, "workload.exp.hex"}, 1);

    rises_before = u_monitor.alarm_rises;
    fork
      send_frame("workload", 0);
      begin
        wait (u_driver.row_count == 13);
        link_stall = 1'b0;
        note("link resumed after 13 rows");

        // Fill the buffer again, with every page of the cut precinct free
        wait (u_driver.row_count == 17);
        link_stall = 1'b1;
        note("link stalled again after 17 rows");
        wait (u_driver.row_count == 23);
        link_stall = 1'b0;
        note("link resumed after 23 rows");
      end
    join
    wait_idle("pagecut", 400.0);
    u_receiver.close_expected();
    note($sformatf("%0d precincts whole, %0d with cut segments, %0d dropped", u_receiver.precincts_exact,
                   u_receiver.precincts_lossy, u_receiver.precincts_missing));
    if (u_receiver.precincts_lossy == 0) fail("no segment was cut with the buffer full");
    if (u_monitor.alarm_rises == rises_before) fail("stat_alarm never rose");

    // Precinct 1 ends in row 10, so its cuts were made before row 11
    note($sformatf("stat_alarm rose at %0.1f ns, row 10 ran from %0.1f to %0.1f ns", u_monitor.alarm_rise_time[rises_before],
                   u_driver.row_time[10], u_driver.row_time[11]));
    if (u_monitor.alarm_rise_time[rises_before] >= u_driver.row_time[11]) fail("stat_alarm rose after the cuts");
    flags = SEGMENT_CUT | TRUNCATED | (u_receiver.precincts_missing != 0 ? PRECINCT_DROPPED : 0);
    read_status("pagecut");
    check_status("pagecut", 1, 1024, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, flags,
                 u_receiver.missing_samples + (DEFAULT_HEIGHT - 4) * 1024, u_receiver.precincts_missing);
    if (int'(status[7]) != 128) fail($sformatf("high-water mark %0d pages with segments cut", status[7]));
    if (stat_alarm) fail("stat_alarm still high after the link drained");
    send_command(CLEAR);
    read_status("pagecut cleared");
    check_status("pagecut cleared", 1, 1024, 24, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
    pass($sformatf("%0d precincts with cut segments match the whole ones as far as they go, flags as specified",
                   u_receiver.precincts_lossy));
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 12);
    test_name = "workload";
    inject = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    case (test_name)
      "rate": pix_period = core_period;
      "workload", "lastpause", "resets", "pagecut": watchdog_us = 1500.0;
      default: watchdog_us = 1000.0;
    endcase
    if (inject == "watchdog") watchdog_us = 20.0;
    $display("[%t] %s: core_clk %0.3f ns, pix_clk %0.3f ns, link_clk %0.3f ns", $realtime, test_name,
             core_period, pix_period, link_period);
    clocks_started = 1'b1;
    power_up();
    case (test_name)
      "workload": run_workload();
      "rate": run_rate();
      "edges": run_edges();
      "stall": run_stall();
      "lastpause": run_lastpause();
      "cut": run_cut();
      "rows": run_rows();
      "packets": run_packets();
      "settings": run_settings();
      "resets": run_resets();
      "clockstop": run_clockstop();
      "pagecut": run_pagecut();
      default: fail("unknown test");
    endcase
  end

endmodule
