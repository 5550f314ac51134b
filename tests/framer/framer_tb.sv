// Output framer testbench

`timescale 1ns/1ps

module framer_tb;

  localparam int RECORD_WORDS = 16384;
  localparam int STREAM_WORDS = 16384;

  // Clocks and resets
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic link_running = 1'b1;
  logic raw_rst_n = 1'b0;
  logic rst_n;
  logic link_rst_n;

  always #4.3475 clk = ~clk;

  initial begin
    #1.7;
    forever begin
      #5.0;
      link_clk = link_running ? ~link_clk : 1'b0;
    end
  end

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  reset_sync u_link_reset (
    .clk      (link_clk),
    .rst_n_in (raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(link_rst_n)
  );

  // Reader side
  logic             hdr_valid = 1'b0;
  logic             hdr_ready;
  logic [15:0]      hdr_frame_no = '0;
  logic [9:0]       hdr_index = '0;
  logic [10:0]      hdr_width = '0;
  logic [12:0]      hdr_height = '0;
  logic             hdr_truncated = 1'b0;
  logic [6:0][11:0] hdr_length = '0;
  logic [6:0]       hdr_cut = '0;
  logic             data_valid = 1'b0;
  logic             data_ready;
  logic [31:0]      data_word = '0;

  // Events and state
  logic [15:0] px_frame_no = '0;
  logic        ev_frame_end = 1'b0;
  logic        ev_bad_packet = 1'b0;
  logic        ev_truncated = 1'b0;
  logic        ev_discarded = 1'b0;
  logic        lost_add_valid = 1'b0;
  logic [23:0] lost_add = '0;
  logic        cfg_clear = 1'b0;
  logic        cfg_status_req = 1'b0;
  logic        ev_segment_cut = 1'b0;
  logic        ev_precinct_dropped = 1'b0;
  logic [15:0] drop_frame_no = '0;
  logic [9:0]  drop_index = '0;
  logic [10:0] drop_width = '0;
  logic        ev_lane_overrun = 1'b0;
  logic        alarm_raw = 1'b0;

  // Pins
  logic        stat_alarm;
  logic        stat_error;
  logic        stat_busy;
  logic        link_ready = 1'b0;
  logic [15:0] link_data;
  logic        link_valid;
  logic        link_frame;
  logic        link_fclk;

  output_framer dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .hdr_valid          (hdr_valid),
    .hdr_ready          (hdr_ready),
    .hdr_frame_no       (hdr_frame_no),
    .hdr_index          (hdr_index),
    .hdr_width          (hdr_width),
    .hdr_height         (hdr_height),
    .hdr_truncated      (hdr_truncated),
    .hdr_length         (hdr_length),
    .hdr_cut            (hdr_cut),
    .data_valid         (data_valid),
    .data_ready         (data_ready),
    .data_word          (data_word),
    .px_frame_no        (px_frame_no),
    .ev_frame_end       (ev_frame_end),
    .ev_bad_packet      (ev_bad_packet),
    .ev_truncated       (ev_truncated),
    .ev_discarded       (ev_discarded),
    .lost_add_valid     (lost_add_valid),
    .lost_add           (lost_add),
    .cfg_clear          (cfg_clear),
    .cfg_status_req     (cfg_status_req),
    .cfg_width          (11'd1024),
    .cfg_height         (13'd24),
    .cfg_alarm_thr      (8'd8),
    .cfg_clear_thr      (8'd16),
    .frame_active       (1'b0),
    .ev_segment_cut     (ev_segment_cut),
    .ev_precinct_dropped(ev_precinct_dropped),
    .drop_frame_no      (drop_frame_no),
    .drop_index         (drop_index),
    .drop_width         (drop_width),
    .ev_lane_overrun    (ev_lane_overrun),
    .fill_level         (8'h25),
    .high_water         (8'h5A),
    .alarm_raw          (alarm_raw),
    .slots_in_use       (1'b0),
    .stat_alarm         (stat_alarm),
    .stat_error         (stat_error),
    .stat_busy          (stat_busy),
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .link_ready         (link_ready),
    .link_data          (link_data),
    .link_valid         (link_valid),
    .link_frame         (link_frame),
    .link_fclk          (link_fclk)
  );

  // Stimulus and expected words
  logic [31:0] records [RECORD_WORDS];
  logic [16:0] expected [STREAM_WORDS];
  int          record_pointer = 1;
  int          expected_pointer = 1;
  int          headers_taken = 0;
  int          packets_checked = 0;

  initial begin
    $readmemh("precincts.hex", records);
    $readmemh("expected.hex", expected);
  end

  task automatic fail(input string reason);
    $display("FRAMER BENCH FAIL at %0t ns: %s", $time, reason);
    $fatal(1, "framer bench failed");
  endtask

  // Step one core cycle and end every event pulse
  task automatic cycle();
    @(posedge clk);
    #1;
    ev_frame_end = 1'b0;
    ev_bad_packet = 1'b0;
    ev_truncated = 1'b0;
    ev_discarded = 1'b0;
    lost_add_valid = 1'b0;
    cfg_clear = 1'b0;
    cfg_status_req = 1'b0;
    ev_segment_cut = 1'b0;
    ev_precinct_dropped = 1'b0;
    ev_lane_overrun = 1'b0;
  endtask

  // Play the reader: header, then data words with random gaps
  task automatic send_precinct();
    int words;
    words = 0;
    hdr_frame_no = records[record_pointer][15:0];
    hdr_truncated = records[record_pointer + 1][15];
    hdr_index = records[record_pointer + 1][9:0];
    hdr_width = records[record_pointer + 2][10:0];
    hdr_height = records[record_pointer + 3][12:0];
    for (int band = 0; band < 7; band++) begin
      hdr_cut[band] = records[record_pointer + 4 + band][15];
      hdr_length[band] = records[record_pointer + 4 + band][11:0];
      words += int'(hdr_length[band]);
    end
    if (hdr_truncated) words = 0;
    record_pointer += 11;
    hdr_valid = 1'b1;
    do @(negedge clk); while (!hdr_ready);
    @(posedge clk);
    #1;
    hdr_valid = 1'b0;
    hdr_frame_no = 16'($urandom);
    hdr_length = {3{$urandom}};
    headers_taken++;

    for (int word = 0; word < words; word++) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0) begin
        @(posedge clk);
        #1;
      end
      data_valid = 1'b1;
      data_word = records[record_pointer + word];
      do @(negedge clk); while (!data_ready);
      @(posedge clk);
      #1;
      data_valid = 1'b0;
      data_word = $urandom;
    end
    record_pointer += words;
  endtask

  // Wait until stat_busy has been low for a while
  task automatic wait_drained();
    int quiet;
    quiet = 0;
    while (quiet < 6) begin
      cycle();
      quiet = stat_busy ? 0 : quiet + 1;
    end
  endtask

  // Drive link_ready at random, unrelated to either clock
  int link_mode = 0;

  initial begin
    forever begin
      #($urandom_range(3, 97) * 1.37);
      if (link_mode == 0) link_ready = $urandom_range(0, 3) != 0;
      else link_ready = link_mode == 2;
    end
  end

  // Count words that leave after link_ready falls
  realtime ready_fall_time = 0.0;
  int      words_after_fall = 0;
  int      most_words_after_fall = 0;

  always @(negedge link_ready) begin
    ready_fall_time = $realtime;
    words_after_fall = 0;
  end

  always @(posedge link_clk) begin
    #0.5;
    if (!link_ready && link_valid && $realtime - 0.5 > ready_fall_time) begin
      words_after_fall++;
      if (words_after_fall > most_words_after_fall) most_words_after_fall = words_after_fall;
      if (words_after_fall > 4) fail("more than four words after link_ready fell");
    end
  end

  // Receive packets on the forwarded clock
  logic [15:0] packet [$];
  logic        in_packet = 1'b0;
  logic        marker_model = 1'b0;
  logic [25:0] drops [$];
  int          markers_seen = 0;

  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [15:0] word);
    logic [31:0] result;
    result = value ^ {16'd0, word};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    end
    return result;
  endfunction

  task automatic check_packet();
    logic [31:0] crc;
    int          count;
    if (packet.size() < 6) fail($sformatf("packet of %0d words", packet.size()));
    crc = '1;
    for (int i = 0; i < packet.size() - 2; i++) crc = crc_step(crc, packet[i]);
    if ({packet[packet.size() - 1], packet[packet.size() - 2]} != ~crc) fail($sformatf("packet %0d CRC", packets_checked));

    if (marker_model && packet[0] == 16'hE7D3) begin
      count = int'(packet[3]);
      if (packet.size() != 6) fail("marker length");
      if (count == 0 || count > drops.size()) fail($sformatf("marker count %0d with %0d drops open", count, drops.size()));
      if ({packet[1], packet[2][9:0]} != drops[0]) fail("marker names the wrong first drop");
      repeat (count) void'(drops.pop_front());
      markers_seen++;
    end else begin
      for (int i = 0; i < packet.size(); i++) begin
        if (expected_pointer > int'(expected[0])) fail("more packets than expected");
        if (packet[i] != expected[expected_pointer][15:0]) begin
          fail($sformatf("packet %0d word %0d is %04h, expected %04h", packets_checked, i, packet[i], expected[expected_pointer][15:0]));
        end
        if (expected[expected_pointer][16] != (i == packet.size() - 1)) fail($sformatf("packet %0d ends at word %0d", packets_checked, i));
        expected_pointer++;
      end
    end
    packets_checked++;
    packet.delete();
  endtask

  always @(posedge link_fclk) begin
    if (link_valid && !link_frame) fail("link_valid without link_frame");
    if (link_frame && link_valid) packet.push_back(link_data);
    if (!link_frame && in_packet) check_packet();
    in_packet = link_frame;
  end

  // Hold every status pin level for two core cycles
  logic [2:0] pins_before = '0;
  logic [2:0] changed_before = '0;
  logic [2:0] changed_now;

  always @(posedge clk) begin
    #0.2;
    changed_now = {stat_alarm, stat_error, stat_busy} ^ pins_before;
    if (rst_n && (changed_now & changed_before) != '0) fail("status pin level held one cycle");
    changed_before = rst_n ? changed_now : '0;
    pins_before = {stat_alarm, stat_error, stat_busy};
  end

  // Header handshake must wait while the link domain is in reset
  always @(negedge clk) begin
    if (!link_rst_n && rst_n && hdr_ready) fail("header taken with the link domain in reset");
    if (!link_rst_n && link_valid) fail("link_valid with the link domain in reset");
  end

  // Drop a precinct, recording it for the marker check
  task automatic drop(input logic [15:0] frame_no, input logic [9:0] index, input logic [10:0] width);
    drop_frame_no = frame_no;
    drop_index = index;
    drop_width = width;
    ev_precinct_dropped = 1'b1;
    if (marker_model) drops.push_back({frame_no, index});
    cycle();
  endtask

  // Count drops that meet a marker packet on its way out
  int drops_during_marker = 0;

  always @(posedge clk) begin
    if (ev_precinct_dropped && marker_model && dut.state != dut.IDLE && dut.kind == dut.MARKER) drops_during_marker++;
  end

  int alarm_cycles;

  initial begin
    // Reset
    #45;
    raw_rst_n = 1'b1;
    repeat (4) cycle();
    if ($isunknown({link_valid, link_frame, stat_alarm, stat_error, stat_busy, hdr_ready})) fail("unknown output after reset");
    $display("framer bench: reset done, %0d expected link words", expected[0]);

    // Precincts with random link stalls and data gaps
    for (int i = 0; i < 6; i++) send_precinct();
    wait_drained();
    $display("framer bench: plain precincts done, %0d packets checked", packets_checked);

    // Drops, events and a request while a long precinct leaves
    fork
      send_precinct();
      begin
        wait (headers_taken == 7);
        repeat (20) cycle();
        px_frame_no = 16'd9;
        cycle();
        drop(16'd9, 10'd3, 11'd1024);
        lost_add_valid = 1'b1;
        lost_add = 24'h123;
        cycle();
        ev_segment_cut = 1'b1;
        drop(16'd10, 10'd0, 11'd64);
        ev_truncated = 1'b1;
        cycle();
        cfg_status_req = 1'b1;
        cycle();
        ev_frame_end = 1'b1;
        ev_lane_overrun = 1'b1;
        cycle();
      end
    join
    send_precinct();
    wait_drained();
    if (!stat_error) fail("stat_error low with flags set");
    $display("framer bench: merged marker and status done, %0d packets checked", packets_checked);

    // Clear with an event in the same cycle, the cycle before is cleared
    ev_discarded = 1'b1;
    lost_add_valid = 1'b1;
    lost_add = 24'h1000;
    cycle();
    cfg_clear = 1'b1;
    ev_bad_packet = 1'b1;
    lost_add_valid = 1'b1;
    lost_add = 24'h50;
    cycle();
    cycle();
    cfg_status_req = 1'b1;
    cycle();
    wait_drained();
    $display("framer bench: clear done, %0d packets checked", packets_checked);

    // Saturate the counts while the link is stalled
    fork
      send_precinct();
      begin
        wait (headers_taken == 9);
        link_mode = 1;
        link_ready = 1'b0;
        repeat (50) cycle();
        for (int i = 0; i < 65540; i++) drop(16'd11, 10'(i), 11'd64);
        for (int i = 0; i < 300; i++) begin
          lost_add_valid = 1'b1;
          lost_add = 24'hFFFFFF;
          cycle();
        end
        cfg_status_req = 1'b1;
        cycle();
        if (link_valid) fail("link_valid while link_ready is low");
        link_mode = 0;
      end
    join
    wait_drained();
    $display("framer bench: saturation done, %0d packets checked", packets_checked);

    // Hold the link domain in reset with its clock stopped
    link_running = 1'b0;
    #30;
    raw_rst_n = 1'b0;
    px_frame_no = '0;
    #40;
    raw_rst_n = 1'b1;
    repeat (4) cycle();
    if (!rst_n || link_rst_n) fail("reset release order");
    fork
      send_precinct();
      begin
        repeat (300) cycle();
        if (!stat_busy) fail("stat_busy low while a packet waits");
        if (headers_taken != 9) fail("header taken early");
        link_running = 1'b1;
      end
    join
    wait_drained();
    cfg_status_req = 1'b1;
    cycle();
    wait_drained();
    $display("framer bench: link reset with stopped clock done, %0d packets checked", packets_checked);

    // Random drops around precincts, markers checked against the drops
    marker_model = 1'b1;
    fork
      for (int i = 0; i < 5; i++) send_precinct();
      for (int i = 0; i < 60; i++) begin
        repeat ($urandom_range(2, 200)) cycle();
        repeat ($urandom_range(1, 12)) drop(16'($urandom_range(0, 40)), 10'($urandom), 11'd64);
      end
    join
    wait_drained();
    if (drops.size() != 0) fail($sformatf("%0d drops never reported", drops.size()));
    $display("framer bench: random drops done, %0d markers, %0d drops during a marker packet", markers_seen, drops_during_marker);

    // Alarm pulse of one cycle lasts two on the pin
    alarm_raw = 1'b1;
    cycle();
    alarm_raw = 1'b0;
    alarm_cycles = int'(stat_alarm);
    repeat (8) begin
      cycle();
      alarm_cycles += int'(stat_alarm);
    end
    if (alarm_cycles != 2) fail($sformatf("one-cycle alarm held %0d cycles", alarm_cycles));
    repeat (30) begin
      alarm_raw = ~alarm_raw;
      cycle();
    end
    alarm_raw = 1'b0;

    // Error pin follows the flags
    if (!stat_error) fail("stat_error low after drops");
    cfg_clear = 1'b1;
    cycle();
    repeat (3) cycle();
    if (stat_error) fail("stat_error high after clear");
    ev_lane_overrun = 1'b1;
    cycle();
    repeat (3) cycle();
    if (!stat_error) fail("stat_error low after lane overrun");
    repeat (10) cycle();
    if (stat_busy) fail("stat_busy high when idle");

    if (expected_pointer != int'(expected[0]) + 1) fail($sformatf("%0d of %0d expected words seen", expected_pointer - 1, expected[0]));
    $display("framer bench: %0d packets, at most %0d words after link_ready fell", packets_checked, most_words_after_fall);
    $display("FRAMER BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
  end

endmodule
