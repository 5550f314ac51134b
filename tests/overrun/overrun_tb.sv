`timescale 1ns/1ps
// Lane overrun bench

module overrun_tb;

  localparam string CASES = "tests/cases/";
  localparam int ROW_GAP = 8;
  localparam int IMAGE_WORDS = 262144;
  localparam int EXPECTED_WORDS = 262144;
  localparam int EXPECTED_PACKETS = 512;
  localparam int PACKET_WORDS = 16384;
  localparam int MAX_FRAMES = 12;
  localparam int LANE_OVERRUN = 'h20;
  localparam logic [15:0] SYNC_PRECINCT = 16'hE7D1;
  localparam logic [15:0] SYNC_STATUS = 16'hE7D2;
  localparam logic [15:0] SYNC_MARKER = 16'hE7D3;
  localparam int STATUS_WORDS = 15;
  localparam int MARKER_WORDS = 6;

  real core_period = 8.695;
  real pix_period = 8.695;
  real pix_phase = 1.3;
  real link_period = 10.0;
  bit  clocks_started = 1'b0;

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
  logic        check_enable = 1'b0;
  logic        link_stall = 1'b0;

  assign link_ready = !link_stall;

  eudialyte dut (
    .pix_clk(pix_clk), .pix_data(pix_data), .pix_line(pix_line), .pix_frame(pix_frame), .pix_pkt(pix_pkt),
    .link_clk(link_clk), .link_data(link_data), .link_valid(link_valid), .link_frame(link_frame),
    .link_fclk(link_fclk), .link_ready(link_ready), .core_clk(core_clk), .rst_n(rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'b0000), .scan_out(scan_out),
    .stat_alarm(stat_alarm), .stat_error(stat_error), .stat_busy(stat_busy)
  );

  pixel_driver #(.IMAGE_WORDS(IMAGE_WORDS)) u_driver (
    .pix_clk(pix_clk), .abort(1'b0), .pix_data(pix_data), .pix_line(pix_line), .pix_frame(pix_frame),
    .pix_pkt(pix_pkt)
  );

  status_monitor u_monitor (
    .core_clk(core_clk), .rst_n(rst_n), .check_enable(check_enable), .stat_alarm(stat_alarm),
    .stat_error(stat_error), .stat_busy(stat_busy)
  );

  // Clocks
  initial begin
    wait (clocks_started);
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    wait (clocks_started);
    #(pix_phase);
    forever begin
      #(pix_period / 2.0);
      pix_clk = !pix_clk;
    end
  end

  initial begin
    wait (clocks_started);
    #(3.1);
    forever begin
      #(link_period / 2.0);
      link_clk = !link_clk;
    end
  end

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    $display("[%t] BENCH FAIL: %s", $realtime, reason);
    $finish;
  endtask

  // Queue probes, one for each subband
  `define QUEUE(B, LEVEL) dut.u_lane_dispatch.gen_band[B].LEVEL.u_queue
  `define PROBE(B, LEVEL, D) \
    queue_probe #(.DEPTH(D)) u_probe_``B ( \
      .clk(core_clk), .enable(check_enable && rst_n), .group_push(`QUEUE(B, LEVEL).group_push), \
      .push(`QUEUE(B, LEVEL).push), .pop(`QUEUE(B, LEVEL).pop), .overrun(`QUEUE(B, LEVEL).overrun), \
      .close_taken(`QUEUE(B, LEVEL).close_taken), .head_valid(`QUEUE(B, LEVEL).head_valid), \
      .head_close(`QUEUE(B, LEVEL).head_close));

  `PROBE(0, gen_level2, 1)
  `PROBE(1, gen_level2, 1)
  `PROBE(2, gen_level2, 1)
  `PROBE(3, gen_level2, 1)
  `PROBE(4, gen_level1, 2)
  `PROBE(5, gen_level1, 2)
  `PROBE(6, gen_level1, 2)

  // Forced loss of one group of frame 0
  // The queue's room is held low for the cycle in which the chosen group
  // arrives, so the dispatcher sees a full queue exactly as under overload.
  int force_band = -1;
  int force_precinct = 0;
  int force_group = -1;
  bit forced = 1'b0;

  function automatic bit chosen_group(input int band);
    int width;
    int precinct;
    int group;
    bit last;
    width = int'(dut.u_lane_dispatch.frame_width);
    if (band >= 4) begin
      precinct = int'(dut.u_lane_dispatch.l1_row[10:1]);
      group = int'(dut.u_lane_dispatch.l1_row[0]) * (width / 8) + int'(dut.u_lane_dispatch.l1_col[8:2]);
      last = dut.u_lane_dispatch.l1_last_of_segment;
    end else begin
      precinct = int'(dut.u_lane_dispatch.l2_row);
      group = int'(dut.u_lane_dispatch.l2_col[7:2]);
      last = dut.u_lane_dispatch.l2_last_of_segment;
    end
    return dut.u_lane_dispatch.frame_no == 16'd0 && precinct == force_precinct
        && (force_group < 0 ? last : group == force_group);
  endfunction

  `define FORCE(B, LEVEL) \
    always @(negedge core_clk) begin \
      if (force_band == B && !forced && `QUEUE(B, LEVEL).group_push && chosen_group(B)) begin \
        force `QUEUE(B, LEVEL).room = 1'b0; \
        forced = 1'b1; \
        $display("[%t] overrun: queue of band %0d held full for precinct %0d, group %s", $realtime, B, \
                 force_precinct, force_group < 0 ? "last" : $sformatf("%0d", force_group)); \
        @(posedge core_clk); \
        #(0.1); \
        release `QUEUE(B, LEVEL).room; \
      end \
    end

  `FORCE(0, gen_level2)
  `FORCE(1, gen_level2)
  `FORCE(2, gen_level2)
  `FORCE(3, gen_level2)
  `FORCE(4, gen_level1)
  `FORCE(5, gen_level1)
  `FORCE(6, gen_level1)

  // Expected precinct packets
  logic [16:0] expected [EXPECTED_WORDS];
  int expected_fill = 0;
  int expected_packets = 0;
  int expected_start [EXPECTED_PACKETS];
  int expected_length [EXPECTED_PACKETS];
  int expected_frame [EXPECTED_PACKETS];
  int expected_index [EXPECTED_PACKETS];
  int cursor = 0;
  bit allow_loss = 1'b0;

  // Append a file's precinct packets, renumbered to the frame sent
  task automatic load_expected(input string file, input int frame);
    int offset;
    int length;
    int first;
    first = expected_packets;
    for (int i = expected_fill; i < EXPECTED_WORDS; i++) expected[i] = 17'h10000;
    $readmemh(file, expected, expected_fill);
    offset = expected_fill;
    while (offset < EXPECTED_WORDS && !expected[offset][16]) begin
      if (expected[offset][15:0] != SYNC_PRECINCT) fail($sformatf("%s holds %h, not a precinct sync", file, expected[offset]));
      length = 14;
      for (int band = 0; band < 7; band++) length += 2 * int'(expected[offset + 5 + band][11:0]);
      expected_start[expected_packets] = offset;
      expected_length[expected_packets] = length;
      expected_frame[expected_packets] = frame;
      expected_index[expected_packets] = int'(expected[offset + 2][9:0]);
      expected_packets++;
      offset += length;
    end
    expected_fill = offset;
    $display("[%t] link: %0d precinct packets expected from %s as frame %0d", $realtime,
             expected_packets - first, file, frame);
  endtask

  // Received packets
  logic [15:0] packet [PACKET_WORDS];
  int packet_fill = 0;
  int packet_length = 0;
  bit in_packet = 1'b0;
  int precincts_exact = 0;
  int precincts_cut = 0;
  int precincts_missing = 0;
  int truncated_received = 0;
  int status_received = 0;
  int status_requested = 0;
  logic [15:0] status_last [STATUS_WORDS];
  int markers_received = 0;
  int marker_dropped = 0;

  // CRC-32 of IEEE 802.3 over one link word, low byte first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [15:0] word);
    logic [31:0] next;
    next = crc ^ {16'h0000, word};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    end
    return next;
  endfunction

  // Judge a precinct packet against the next one expected
  // Where losses are allowed, precincts may be missing (dropped for want of
  // a slot) and segments may be cut for want of a page. Every other precinct
  // must match word for word but for its CRC, which covers the frame number.
  task automatic check_precinct();
    int frame;
    int index;
    int k;
    int base;
    bit cut;
    frame = int'(packet[1]);
    index = int'(packet[2][9:0]);
    cut = packet[5][15] | packet[6][15] | packet[7][15] | packet[8][15] | packet[9][15] | packet[10][15] |
          packet[11][15];
    if (packet[2][15]) truncated_received++;
    k = -1;
    for (int j = cursor; j < expected_packets; j++) begin
      if (expected_frame[j] == frame && expected_index[j] == index) begin
        k = j;
        break;
      end
    end
    if (failed) return;
    if (k < 0) begin
      fail($sformatf("precinct frame %0d index %0d was not expected", frame, index));
      return;
    end
    if (k != cursor && !allow_loss) begin
      fail($sformatf("precinct frame %0d index %0d arrived, frame %0d index %0d was due", frame, index,
                     expected_frame[cursor], expected_index[cursor]));
    end
    for (int j = cursor; j < k; j++) begin
      precincts_missing++;
      $display("[%t] link: precinct frame %0d index %0d missing", $realtime, expected_frame[j], expected_index[j]);
    end
    cursor = k + 1;
    base = expected_start[k];
    if (cut && allow_loss) begin
      for (int i = 2; i < 5; i++) begin
        if (packet[i] != expected[base + i][15:0]) fail($sformatf("cut precinct frame %0d index %0d header word %0d", frame, index, i));
      end
      precincts_cut++;
      $display("[%t] link: precinct frame %0d index %0d has cut segments, %0d words", $realtime, frame, index,
               packet_length);
      return;
    end
    for (int i = 0; i < packet_length - 2; i++) begin
      if (i != 1 && packet[i] != expected[base + i][15:0]) begin
        fail($sformatf("precinct frame %0d index %0d word %0d is %h, expected %h", frame, index, i, packet[i],
                       expected[base + i][15:0]));
        return;
      end
    end
    if (packet_length != expected_length[k]) begin
      fail($sformatf("precinct frame %0d index %0d has %0d words, expected %0d", frame, index, packet_length,
                     expected_length[k]));
      return;
    end
    precincts_exact++;
    $display("[%t] link: precinct frame %0d index %0d exact, %0d words%s", $realtime, frame, index, packet_length,
             packet[2][15] ? ", truncated" : "");
  endtask

  task automatic finish_packet();
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < packet_length - 2; i++) crc = crc_word(crc, packet[i]);
    crc = ~crc;
    if ({packet[packet_length - 1], packet[packet_length - 2]} != crc) begin
      fail($sformatf("packet %h of %0d words has a bad CRC", packet[0], packet_length));
    end
    case (packet[0])
      SYNC_PRECINCT: check_precinct();
      SYNC_STATUS: begin
        for (int i = 0; i < STATUS_WORDS; i++) status_last[i] = packet[i];
        status_received++;
        if (packet[12][1]) status_requested++;
        $display("[%t] link: status frame %0d fill %0d high %0d flags %h lost %0d dropped %0d cause %0d", $realtime,
                 packet[1], packet[6], packet[7], packet[8], {packet[10], packet[9]}, packet[11], packet[12]);
        if (allow_loss && (int'(packet[8]) & LANE_OVERRUN) != 0) fail("status packet shows a lane overrun");
      end
      default: begin
        markers_received++;
        marker_dropped += int'(packet[3]);
        $display("[%t] link: marker frame %0d index %0d count %0d", $realtime, packet[1], packet[2], packet[3]);
      end
    endcase
  endtask

  // Take words on the forwarded clock
  always @(posedge link_fclk) begin
    if (check_enable && rst_n && link_valid) begin
      if (packet_fill == 0) begin
        case (link_data)
          SYNC_PRECINCT: packet_length = 0;
          SYNC_STATUS: packet_length = STATUS_WORDS;
          SYNC_MARKER: packet_length = MARKER_WORDS;
          default: fail($sformatf("packet starts with %h", link_data));
        endcase
        in_packet = 1'b1;
      end
      packet[packet_fill] = link_data;
      packet_fill++;
      if (packet[0] == SYNC_PRECINCT && packet_fill == 12) begin
        packet_length = 14;
        for (int band = 0; band < 7; band++) packet_length += 2 * int'(packet[5 + band][11:0]);
      end
      if (packet_length > 0 && packet_fill == packet_length) begin
        finish_packet();
        packet_fill = 0;
        packet_length = 0;
        in_packet = 1'b0;
      end
    end
  end

  // Settings and status packets
  function automatic logic [15:0][13:0] config_words(input logic [3:0] command, input int width, input int height);
    logic [15:0][13:0] words;
    words = '0;
    words[0] = {10'h1E5, command};
    words[1] = 14'(width);
    words[2] = 14'(height);
    words[3] = 14'(8);
    words[4] = 14'(16);
    words[7] = 14'h3FFF ^ words[0] ^ words[1] ^ words[2] ^ words[3] ^ words[4] ^ words[5] ^ words[6];
    return words;
  endfunction

  task automatic send_command(input logic [3:0] command, input int width, input int height);
    u_driver.send_packet(config_words(command, width, height), 8, -1, -1);
    u_driver.idle(ROW_GAP - 1);
  endtask

  // Gather the probes by subband
  int probe_wait [7];
  realtime probe_wait_time [7];
  int probe_group_wait [7];
  int probe_interval [7];
  int probe_margin [7];
  int probe_overruns [7];
  int probe_closes [7];

  `define GATHER(B) \
    probe_wait[B] = u_probe_``B.worst_wait; \
    probe_wait_time[B] = u_probe_``B.worst_wait_time; \
    probe_group_wait[B] = u_probe_``B.worst_group_wait; \
    probe_interval[B] = u_probe_``B.least_interval; \
    probe_margin[B] = u_probe_``B.least_margin; \
    probe_overruns[B] = u_probe_``B.overruns; \
    probe_closes[B] = u_probe_``B.closes;

  task automatic gather_probes();
    `GATHER(0)
    `GATHER(1)
    `GATHER(2)
    `GATHER(3)
    `GATHER(4)
    `GATHER(5)
    `GATHER(6)
  endtask

  // Report one level against its limit
  int l1_limit = 16;
  int l2_limit = 14;

  task automatic report_level(input string level, input int first, input int last, input int limit);
    int worst;
    int worst_group;
    int interval;
    int margin;
    int lost;
    int closes;
    realtime worst_time;
    worst = 0;
    worst_group = 0;
    worst_time = 0.0;
    interval = 1 << 30;
    margin = 1 << 30;
    lost = 0;
    closes = 0;
    for (int band = first; band <= last; band++) begin
      if (probe_wait[band] > worst) begin
        worst = probe_wait[band];
        worst_time = probe_wait_time[band];
      end
      if (probe_group_wait[band] > worst_group) worst_group = probe_group_wait[band];
      if (probe_interval[band] < interval) interval = probe_interval[band];
      if (probe_margin[band] < margin) margin = probe_margin[band];
      lost += probe_overruns[band];
      closes += probe_closes[band];
    end
    $display("FIGURE %s_head_wait %0d", level, worst);
    $display("FIGURE %s_group_head_wait %0d", level, worst_group);
    $display("FIGURE %s_margin %0d", level, margin);
    $display("overrun: %s worst head wait %0d cycles (at %0t, %0d with a group at the head) against a limit of %0d, least group interval %0d, least margin %0d, groups lost %0d, closes %0d",
             level, worst, worst_time, worst_group, limit, interval, margin, lost, closes);
    if (allow_loss) begin
      if (lost != 0) fail($sformatf("%0d %s groups lost to a full queue", lost, level));
      if (worst >= limit) fail($sformatf("%s head waited %0d cycles, limit %0d", level, worst, limit));
    end
  endtask

  // Run
  string frame_rows [MAX_FRAMES];
  string frame_image [MAX_FRAMES];
  string frame_expected [MAX_FRAMES];
  int    frame_height [MAX_FRAMES];
  int    frames = 1;
  int    repeats = 1;
  string mode = "forced";
  string stall = "none";
  real   limit_us = 400.0;
  int    expect_flags = 'h20;
  int    expect_lost = 0;
  int    expect_truncated = 1;
  int    expect_overruns = 1;

  initial begin
    int width;
    int height;
    int base;
    int last_width;
    int last_height;
    int quiet;
    int requests;
    int frames_sent;
    int overruns;
    $timeformat(-9, 1, " ns", 12);
    for (int i = 0; i < STATUS_WORDS; i++) status_last[i] = '0;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("frames=%d", frames));
    for (int i = 0; i < frames; i++) begin
      string name;
      if (!$value$plusargs($sformatf("frame%0d=%%s", i), name)) fail($sformatf("no +frame%0d", i));
      frame_rows[i] = name;
      frame_image[i] = $value$plusargs($sformatf("image%0d=%%s", i), name) ? name : frame_rows[i];
      frame_expected[i] = $value$plusargs($sformatf("expect%0d=%%s", i), name) ? name : frame_rows[i];
      frame_height[i] = 0;
      void'($value$plusargs($sformatf("height%0d=%%d", i), frame_height[i]));
    end
    void'($value$plusargs("repeat=%d", repeats));
    void'($value$plusargs("pix_period=%f", pix_period));
    void'($value$plusargs("stall=%s", stall));
    void'($value$plusargs("force_band=%d", force_band));
    void'($value$plusargs("force_precinct=%d", force_precinct));
    void'($value$plusargs("force_group=%d", force_group));
    void'($value$plusargs("flags=%h", expect_flags));
    void'($value$plusargs("lost=%d", expect_lost));
    void'($value$plusargs("truncated=%d", expect_truncated));
    void'($value$plusargs("l1_limit=%d", l1_limit));
    void'($value$plusargs("l2_limit=%d", l2_limit));
    void'($value$plusargs("limit_us=%f", limit_us));
    allow_loss = mode == "stress";
    expect_overruns = force_band >= 0 ? 1 : 0;
    $display("overrun: %s run, pix_clk %0.3f ns, link stall %s, %0d frames x %0d", mode, pix_period, stall, frames,
             repeats);

    // Reset
    clocks_started = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    #(35.0);
    check_enable = 1'b1;
    #(5.0);
    rst_n = 1'b1;
    repeat (9) @(posedge pix_clk);

    // Stall the link
    fork
      begin
        if (stall == "whole") begin
          link_stall = 1'b1;
        end else if (stall == "pulse") begin
          forever begin
            #($urandom_range(20000, 1000) * 1.0 + 0.37);
            link_stall = !link_stall;
          end
        end else if (stall == "mid") begin
          forever begin
            wait (u_driver.row_count == 2);
            link_stall = 1'b1;
            wait (u_driver.row_count == 20 || u_driver.row_count == 0);
            link_stall = 1'b0;
            wait (u_driver.row_count != 20 && u_driver.row_count != 2);
          end
        end
      end
    join_none

    // Send the frames back to back
    base = 0;
    last_width = -1;
    last_height = -1;
    frames_sent = 0;
    for (int r = 0; r < repeats; r++) begin
      for (int i = 0; i < frames; i++) begin
        u_driver.load_image({CASES, frame_image[i], ".img.hex"}, base);
        u_driver.load_rows({CASES, frame_rows[i], ".rows.hex"});
        load_expected({CASES, frame_expected[i], ".exp.hex"}, frames_sent);
        width = int'(u_driver.row_length[0]);
        height = frame_height[i] != 0 ? frame_height[i] : u_driver.rows_loaded;
        if (width != last_width || height != last_height) send_command(4'b0001, width, height);
        last_width = width;
        last_height = height;
        $display("[%t] overrun: frame %0d from %s, %0d x %0d, %0d rows sent", $realtime, frames_sent, frame_rows[i],
                 width, height, u_driver.rows_loaded);
        u_driver.frame_begin();
        u_driver.idle(ROW_GAP);
        u_driver.send_rows(base, 0, u_driver.rows_loaded, ROW_GAP);
        u_driver.frame_end();
        u_driver.idle(ROW_GAP);
        frames_sent++;
        base = (base + width * height) % IMAGE_WORDS;
      end
    end
    if (stall == "whole") #(2000.0);
    disable fork;
    link_stall = 1'b0;

    // Wait until the chip is idle
    quiet = 0;
    for (int i = 0; i < int'(limit_us * 10.0) && quiet < 5; i++) begin
      #(100.0);
      quiet = !stat_busy && !in_packet ? quiet + 1 : 0;
    end
    if (quiet < 5) begin
      fail($sformatf("chip still busy %0.0f us after the last frame: %0d of %0d precincts received, slots in use %b",
                     limit_us, cursor, expected_packets, dut.u_bucket_manager.slots_in_use));
    end
    for (int j = cursor; j < expected_packets; j++) begin
      precincts_missing++;
      $display("[%t] link: precinct frame %0d index %0d missing", $realtime, expected_frame[j], expected_index[j]);
    end

    // Ask for the status
    requests = status_requested;
    send_command(4'b0100, 0, 0);
    for (int i = 0; i < 20000 && status_requested == requests; i++) #(10.0);
    if (status_requested == requests) fail("no status packet after a request");
    $display("overrun: %0d precincts exact, %0d cut, %0d missing, %0d truncated, %0d markers (%0d dropped)",
             precincts_exact, precincts_cut, precincts_missing, truncated_received, markers_received, marker_dropped);
    $display("overrun: status flags %h, lost %0d, fill %0d, high-water %0d, stat_error %b", status_last[8],
             {status_last[10], status_last[9]}, status_last[6], status_last[7], stat_error);
    gather_probes();
    report_level("level1", 4, 6, l1_limit);
    report_level("level2", 0, 3, l2_limit);

    // Judge at the pins
    if (status_last[6] != 16'd0) fail($sformatf("%0d pages still in use", status_last[6]));
    if (allow_loss) begin
      if (precincts_missing != marker_dropped) begin
        fail($sformatf("%0d precincts missing, markers report %0d dropped", precincts_missing, marker_dropped));
      end
    end else begin
      overruns = probe_overruns.sum();
      if (force_band >= 0 && !forced) fail("the chosen group never arrived");
      if (overruns != expect_overruns) fail($sformatf("%0d groups lost, %0d forced", overruns, expect_overruns));
      if (precincts_missing != 0) fail($sformatf("%0d precincts missing", precincts_missing));
      if (truncated_received != expect_truncated) begin
        fail($sformatf("%0d truncated precincts, expected %0d", truncated_received, expect_truncated));
      end
      if (int'(status_last[8]) != expect_flags) fail($sformatf("error flags %h, expected %h", status_last[8], expect_flags));
      if (int'({status_last[10], status_last[9]}) != expect_lost) begin
        fail($sformatf("lost count %0d, expected %0d", {status_last[10], status_last[9]}, expect_lost));
      end
      if (stat_error !== (expect_flags != 0)) fail($sformatf("stat_error %b with flags %h", stat_error, expect_flags));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
