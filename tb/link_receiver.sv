`timescale 1ns/1ps
// Link receiver and packet checker

module link_receiver #(
  parameter int EXPECTED_WORDS = 65536,
  parameter int EXPECTED_PACKETS = 1024,
  parameter int PACKET_WORDS = 16384
) (
  input logic        link_clk,
  input logic        link_fclk,
  input logic        rst_n,
  input logic        check_enable,
  input logic        link_ready,
  input logic [15:0] link_data,
  input logic        link_valid,
  input logic        link_frame
);

  localparam logic [15:0] SYNC_PRECINCT = 16'hE7D1;
  localparam logic [15:0] SYNC_STATUS = 16'hE7D2;
  localparam logic [15:0] SYNC_MARKER = 16'hE7D3;
  localparam int STATUS_WORDS = 15;
  localparam int MARKER_WORDS = 6;
  localparam int LANE_OVERRUN = 'h20;

  localparam int WAITING = 0;
  localparam int EXACT = 1;
  localparam int LOSSY = 2;
  localparam int MISSING = 3;
  localparam int ABANDONED = 4;

  // Expected precinct packets
  logic [16:0] expected [EXPECTED_WORDS];
  int expected_fill = 0;
  int expected_packets = 0;
  int expected_start [EXPECTED_PACKETS];
  int expected_length [EXPECTED_PACKETS];
  int expected_frame [EXPECTED_PACKETS];
  int expected_file_frame [EXPECTED_PACKETS];
  int expected_index [EXPECTED_PACKETS];
  int expected_width [EXPECTED_PACKETS];
  int expected_state [EXPECTED_PACKETS];
  realtime expected_time [EXPECTED_PACKETS];
  int cursor = 0;
  bit allow_loss = 1'b0;

  // Packet being received
  logic [15:0] packet [PACKET_WORDS];
  int packet_fill = 0;
  int packet_length = 0;
  bit in_packet = 1'b0;
  int gap_cycles = 1000;
  int min_gap = 1;
  logic launch_level = 1'b1;

  // Results
  realtime last_precinct_time = 0.0;
  int precincts_received = 0;
  int precincts_exact = 0;
  int precincts_lossy = 0;
  int precincts_missing = 0;
  int exact_samples = 0;
  int missing_samples = 0;
  int first_missing_frame = -1;
  int first_missing_index = -1;
  int truncated_received = 0;
  int status_received = 0;
  int status_requested = 0;
  int status_frame_end = 0;
  logic [15:0] status_last [STATUS_WORDS];
  int markers_received = 0;
  int marker_dropped_total = 0;
  logic [15:0] marker_last [MARKER_WORDS];
  int packets_cut_by_reset = 0;
  int words_after_ready_fall = 0;
  int most_words_after_ready_fall = 0;
  int ready_slack = 4;
  bit corrupt_crc = 1'b0;
  int corrupt_word = -1;

  string inject;

  initial begin
    for (int i = 0; i < EXPECTED_WORDS; i++) expected[i] = 17'h10000;
    for (int i = 0; i < EXPECTED_PACKETS; i++) begin
      expected_start[i] = 0;
      expected_length[i] = 0;
      expected_frame[i] = 0;
      expected_file_frame[i] = 0;
      expected_index[i] = 0;
      expected_width[i] = 0;
      expected_state[i] = WAITING;
      expected_time[i] = 0.0;
    end
    for (int i = 0; i < PACKET_WORDS; i++) packet[i] = '0;
    for (int i = 0; i < STATUS_WORDS; i++) status_last[i] = '0;
    for (int i = 0; i < MARKER_WORDS; i++) marker_last[i] = '0;
    inject = "";
    if ($value$plusargs("inject=%s", inject)) begin
      if (inject == "crc") corrupt_crc = 1'b1;
      if (inject == "ready") ready_slack = 0;
      if (inject == "word") corrupt_word = 20;
      if (inject == "gap") min_gap = 100;
      if (inject == "edge") launch_level = 1'b0;
    end
  end

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: link: %s (at %t)", reason, $realtime);
    $finish;
  endtask

  // CRC-32 of IEEE 802.3 over one link word, low byte first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [15:0] word);
    logic [31:0] next;
    next = crc ^ {16'h0000, word};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] packet_crc(input int length);
    logic [31:0] crc;
    crc = corrupt_crc ? 32'h0 : 32'hFFFFFFFF;
    for (int i = 0; i < length - 2; i++) crc = crc_word(crc, packet[i]);
    return ~crc;
  endfunction

  // Expected table
  task automatic clear_expected();
    for (int i = 0; i < expected_fill; i++) expected[i] = 17'h10000;
    expected_fill = 0;
    expected_packets = 0;
    cursor = 0;
  endtask

  // Give up every precinct still waiting, after a reset
  task automatic abandon_expected();
    for (int k = cursor; k < expected_packets; k++) begin
      if (expected_state[k] == WAITING) expected_state[k] = ABANDONED;
    end
    cursor = expected_packets;
  endtask

  task automatic add_expected(input int offset, input int first_frame, inout int delta);
    int length;
    int k;
    if (expected[offset][15:0] != SYNC_PRECINCT) begin
      fail($sformatf("expected stream holds %h at word %0d, not a precinct sync", expected[offset][15:0], offset));
    end
    length = 14;
    for (int band = 0; band < 7; band++) length += 2 * int'(expected[offset + 5 + band][11:0]);
    if (expected_packets == EXPECTED_PACKETS || offset + length > EXPECTED_WORDS) fail("expected table full");
    k = expected_packets;
    if (delta == 'h7FFFFFFF) delta = first_frame - int'(expected[offset + 1][15:0]);
    expected_start[k] = offset;
    expected_length[k] = length;
    expected_file_frame[k] = int'(expected[offset + 1][15:0]);
    expected_frame[k] = (expected_file_frame[k] + delta) & 'hFFFF;
    expected_index[k] = int'(expected[offset + 2][9:0]);
    expected_width[k] = int'(expected[offset + 3][10:0]);
    expected_state[k] = WAITING;
    expected_packets++;
  endtask

  // Append the precinct packets of a file; its first frame gets number first_frame
  task automatic load_expected(input string file, input int first_frame);
    int offset;
    int delta;
    int packets_earlier;
    packets_earlier = expected_packets;
    for (int i = expected_fill; i < EXPECTED_WORDS; i++) expected[i] = 17'h10000;
    $readmemh(file, expected, expected_fill);
    offset = expected_fill;
    delta = 'h7FFFFFFF;
    while (offset < EXPECTED_WORDS && !expected[offset][16]) begin
      add_expected(offset, first_frame, delta);
      offset += expected_length[expected_packets - 1];
    end
    expected_fill = offset;
    if (corrupt_word >= 0 && packets_earlier == 0) begin
      expected[expected_start[0] + corrupt_word] ^= 17'h00001;
      $display("[%t] link: expected word %0d flipped on purpose", $realtime, corrupt_word);
    end
    $display("[%t] link: %0d precinct packets expected from %s, frames from %0d", $realtime,
             expected_packets - packets_earlier, file, first_frame);
    if (expected_packets == packets_earlier) fail($sformatf("no precinct packet in %s", file));
  endtask

  // Append the header-only packet of a truncated precinct
  task automatic expect_truncated(input int frame, input int index, input int width, input int height);
    logic [31:0] crc;
    int offset;
    int delta;
    offset = expected_fill;
    expected[offset + 0] = {1'b0, SYNC_PRECINCT};
    expected[offset + 1] = {1'b0, 16'(frame)};
    expected[offset + 2] = {1'b0, 1'b1, 5'b0, 10'(index)};
    expected[offset + 3] = {1'b0, 5'b0, 11'(width)};
    expected[offset + 4] = {1'b0, 3'b0, 13'(height)};
    for (int band = 0; band < 7; band++) expected[offset + 5 + band] = '0;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 12; i++) crc = crc_word(crc, expected[offset + i][15:0]);
    crc = ~crc;
    expected[offset + 12] = {1'b0, crc[15:0]};
    expected[offset + 13] = {1'b0, crc[31:16]};
    delta = 'h7FFFFFFF;
    add_expected(offset, frame, delta);
    expected_fill = offset + 14;
  endtask

  // Pages that an expected precinct takes, 31 data words to a page
  function automatic int expected_pages(input int k);
    int pages;
    pages = 0;
    for (int band = 0; band < 7; band++) begin
      pages += (int'(expected[expected_start[k] + 5 + band][11:0]) + 30) / 31;
    end
    return pages;
  endfunction

  // Arrival time of an expected precinct, 0 while it is awaited
  function automatic realtime precinct_time(input int k);
    return expected_time[k];
  endfunction

  function automatic int waiting_count();
    int count;
    count = 0;
    for (int k = cursor; k < expected_packets; k++) count += (expected_state[k] == WAITING);
    return count;
  endfunction

  // Count every waiting precinct as missing
  task automatic close_expected();
    for (int k = cursor; k < expected_packets; k++) begin
      if (expected_state[k] == WAITING) mark_missing(k);
    end
    cursor = expected_packets;
  endtask

  task automatic mark_missing(input int k);
    expected_state[k] = MISSING;
    precincts_missing++;
    missing_samples += 4 * expected_width[k];
    if (first_missing_frame < 0) begin
      first_missing_frame = expected_frame[k];
      first_missing_index = expected_index[k];
    end
    $display("[%t] link: precinct frame %0d index %0d missing", $realtime,
             expected_frame[k], expected_index[k]);
  endtask

  function automatic int segment_length(input logic [15:0] word);
    return int'(word[11:0]);
  endfunction

  // Compare a cut precinct segment by segment against the full one
  function automatic string lossy_difference(input int k);
    int received_offset;
    int expected_offset;
    int base;
    int received_words;
    int expected_words;
    base = expected_start[k];
    for (int i = 0; i < 5; i++) begin
      if (i == 1) continue;
      if (packet[i] != expected[base + i][15:0]) return $sformatf("header word %0d", i);
    end
    received_offset = 12;
    expected_offset = 12;
    for (int band = 0; band < 7; band++) begin
      received_words = 2 * segment_length(packet[5 + band]);
      expected_words = 2 * segment_length(expected[base + 5 + band][15:0]);
      if (packet[5 + band][15]) begin
        if (received_words > expected_words) return $sformatf("cut segment %0d longer than whole", band);
      end else if (received_words != expected_words || packet[5 + band] != expected[base + 5 + band][15:0]) begin
        return $sformatf("length word of segment %0d", band);
      end
      for (int i = 0; i < received_words; i++) begin
        if (packet[received_offset + i] != expected[base + expected_offset + i][15:0]) begin
          return $sformatf("segment %0d word %0d", band, i);
        end
      end
      received_offset += received_words;
      expected_offset += expected_words;
    end
    return "";
  endfunction

  // Judge a finished precinct packet
  task automatic check_precinct();
    int frame;
    int index;
    int k;
    int base;
    int first;
    bit renumbered;
    bit lossy;
    string difference;
    frame = int'(packet[1]);
    index = int'(packet[2][9:0]);
    precincts_received++;
    if (packet[2][15]) truncated_received++;
    k = -1;
    for (int j = cursor; j < expected_packets; j++) begin
      if (expected_state[j] == WAITING && expected_frame[j] == frame && expected_index[j] == index) begin
        k = j;
        break;
      end
    end
    if (k < 0) fail($sformatf("precinct frame %0d index %0d was not expected", frame, index));
    if (k != cursor && !allow_loss) begin
      fail($sformatf("precinct frame %0d index %0d arrived, frame %0d index %0d was due",
                     frame, index, expected_frame[cursor], expected_index[cursor]));
    end
    for (int j = cursor; j < k; j++) begin
      if (expected_state[j] == WAITING) mark_missing(j);
    end
    cursor = k + 1;
    expected_time[k] = $realtime;
    last_precinct_time = $realtime;

    // Compare word by word
    base = expected_start[k];
    renumbered = expected_frame[k] != expected_file_frame[k];
    first = -1;
    for (int i = 0; i < packet_length && i < expected_length[k]; i++) begin
      if (i == 1) begin
        if (packet[1] != 16'(expected_frame[k])) first = 1;
      end else if (!(renumbered && i >= expected_length[k] - 2)) begin
        if (packet[i] != expected[base + i][15:0]) first = i;
      end
      if (first >= 0) break;
    end
    if (first < 0 && packet_length == expected_length[k]) begin
      expected_state[k] = EXACT;
      precincts_exact++;
      exact_samples += 4 * expected_width[k];
      $display("[%t] link: precinct frame %0d index %0d exact, %0d words%s", $realtime, frame, index,
               packet_length, packet[2][15] ? ", truncated" : "");
      return;
    end

    // Cut segments are allowed where the run accepts losses
    lossy = packet[5][15] | packet[6][15] | packet[7][15] | packet[8][15] | packet[9][15] |
            packet[10][15] | packet[11][15];
    if (allow_loss && lossy) begin
      difference = lossy_difference(k);
      if (difference == "") begin
        expected_state[k] = LOSSY;
        precincts_lossy++;
        $display("[%t] link: precinct frame %0d index %0d has cut segments, %0d words", $realtime,
                 frame, index, packet_length);
        return;
      end
      fail($sformatf("cut precinct frame %0d index %0d differs in %s", frame, index, difference));
    end
    if (first < 0) begin
      fail($sformatf("precinct frame %0d index %0d has %0d words, expected %0d", frame, index,
                     packet_length, expected_length[k]));
    end
    fail($sformatf("precinct frame %0d index %0d word %0d is %h, expected %h", frame, index, first,
                   packet[first], first == 1 ? 16'(expected_frame[k]) : expected[base + first][15:0]));
  endtask

  task automatic finish_packet();
    logic [31:0] crc;
    crc = packet_crc(packet_length);
    if ({packet[packet_length - 1], packet[packet_length - 2]} != crc) begin
      fail($sformatf("packet %h of %0d words has CRC %h, computed %h", packet[0], packet_length,
                     {packet[packet_length - 1], packet[packet_length - 2]}, crc));
    end
    case (packet[0])
      SYNC_PRECINCT: check_precinct();
      SYNC_STATUS: begin
        if ((int'(packet[8]) & LANE_OVERRUN) != 0) begin
          fail($sformatf("status packet with error flags %h shows a lane overrun", packet[8]));
        end
        for (int i = 0; i < STATUS_WORDS; i++) status_last[i] = packet[i];
        status_received++;
        if (packet[12][0]) status_frame_end++;
        if (packet[12][1]) status_requested++;
        $display("[%t] link: status frame %0d size %0dx%0d thresholds %0d/%0d fill %0d high %0d flags %h lost %0d dropped %0d cause %0d",
                 $realtime, packet[1], packet[2], packet[3], packet[4], packet[5], packet[6],
                 packet[7], packet[8], {packet[10], packet[9]}, packet[11], packet[12]);
      end
      default: begin
        for (int i = 0; i < MARKER_WORDS; i++) marker_last[i] = packet[i];
        markers_received++;
        marker_dropped_total += int'(packet[3]);
        $display("[%t] link: marker frame %0d index %0d count %0d", $realtime, packet[1], packet[2],
                 packet[3]);
      end
    endcase
  endtask

  // Take one word
  task automatic take_word(input logic [15:0] word);
    if (packet_fill == 0) begin
      case (word)
        SYNC_PRECINCT: packet_length = 0;
        SYNC_STATUS: packet_length = STATUS_WORDS;
        SYNC_MARKER: packet_length = MARKER_WORDS;
        default: fail($sformatf("packet starts with %h, not a sync word", word));
      endcase
    end
    packet[packet_fill] = word;
    packet_fill++;
    if (packet[0] == SYNC_PRECINCT && packet_fill == 12) begin
      packet_length = 14;
      for (int band = 0; band < 7; band++) packet_length += 2 * segment_length(packet[5 + band]);
      if (packet_length > PACKET_WORDS) fail($sformatf("precinct packet of %0d words", packet_length));
    end
    if (packet_length > 0 && packet_fill == packet_length) begin
      finish_packet();
      in_packet = 1'b0;
      gap_cycles = 0;
      packet_fill = 0;
      packet_length = 0;
    end
  endtask

  // Abandon a packet cut by reset
  always @(negedge rst_n) begin
    if (in_packet) packets_cut_by_reset++;
    in_packet = 1'b0;
    gap_cycles = 1000;
    packet_fill = 0;
    packet_length = 0;
  end

  always @(negedge link_ready) words_after_ready_fall = 0;

  // Check the launch edge and the phase of the forwarded clock
  always @(link_valid or link_frame or link_data) begin
    if (check_enable && rst_n && link_clk !== launch_level) begin
      fail($sformatf("link outputs changed with link_clk at %b", link_clk));
    end
  end

  always @(posedge link_fclk) begin
    if (check_enable && link_clk) fail("link_fclk rose while link_clk was high");
  end

  // Sample on the forwarded clock
  always @(posedge link_fclk) begin
    if (check_enable) begin
      if ($isunknown({link_valid, link_frame})) fail("link_valid or link_frame unknown");
      if (link_valid && $isunknown(link_data)) fail("link_data unknown with link_valid");
      if (!rst_n) begin
        if (link_valid || link_frame) fail("link_valid or link_frame high in reset");
      end else begin
        if (!link_ready && link_valid) begin
          words_after_ready_fall++;
          if (words_after_ready_fall > most_words_after_ready_fall) begin
            most_words_after_ready_fall = words_after_ready_fall;
          end
          if (words_after_ready_fall > ready_slack) begin
            fail($sformatf("%0d words after link_ready fell", words_after_ready_fall));
          end
        end
        if (in_packet) begin
          if (!link_frame) fail($sformatf("link_frame low inside a packet at word %0d", packet_fill));
          if (link_valid) take_word(link_data);
        end else begin
          if (link_frame && !link_valid) fail("link_frame high outside a packet");
          if (link_valid && !link_frame) fail("link_valid without link_frame");
          if (link_valid) begin
            if (gap_cycles < min_gap) fail($sformatf("link_frame low for %0d cycles between packets", gap_cycles));
            in_packet = 1'b1;
            take_word(link_data);
          end else if (gap_cycles < 1000) begin
            gap_cycles++;
          end
        end
      end
    end
  end

endmodule
