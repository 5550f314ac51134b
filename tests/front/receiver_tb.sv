// Pixel receiver testbench

`timescale 1ns/1ps

module receiver_tb;

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_TRUNCATED = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // Run settings
  real pix_period = 12.5;
  real core_phase = 1.3;
  int  seed = 1;
  bit  break_check = 1'b0;
  int  errors = 0;

  // Clocks and resets
  logic pix_clk = 1'b0;
  logic clk = 1'b0;
  logic raw_rst_n = 1'b0;
  logic pix_rst_n;
  logic rst_n;

  initial begin
    void'($value$plusargs("pix_period=%f", pix_period));
    void'($value$plusargs("core_phase=%f", core_phase));
    void'($value$plusargs("seed=%d", seed));
    break_check = $test$plusargs("break");
    void'($urandom(seed));
  end

  // Either clock can be stopped low
  bit pix_running = 1'b1;
  bit core_running = 1'b1;

  initial begin
    #0.7;
    forever begin
      #(pix_period / 2.0);
      pix_clk = pix_running ? ~pix_clk : 1'b0;
    end
  end

  initial begin
    #(core_phase);
    forever begin
      #4.3475;
      clk = core_running ? ~clk : 1'b0;
    end
  end

  reset_sync u_pix_reset (
    .clk      (pix_clk),
    .rst_n_in (raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(pix_rst_n)
  );

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  // Pixel bus
  logic [13:0] pix_data = '0;
  logic        pix_line = 1'b0;
  logic        pix_frame = 1'b0;
  logic        pix_pkt = 1'b0;

  // Receiver outputs
  logic        px_valid;
  logic [1:0]  px_kind;
  logic [13:0] px_sample;
  logic [9:0]  px_col;
  logic [11:0] px_row;
  logic [10:0] px_width;
  logic [12:0] px_height;
  logic [15:0] px_frame_no;
  logic [10:0] cfg_width;
  logic [12:0] cfg_height;
  logic [7:0]  cfg_alarm_thr;
  logic [7:0]  cfg_clear_thr;
  logic        ev_frame_start;
  logic        ev_frame_end;
  logic        ev_bad_packet;
  logic        ev_truncated;
  logic        ev_discarded;
  logic        lost_add_valid;
  logic [23:0] lost_add;
  logic        cfg_clear;
  logic        cfg_status_req;
  logic        frame_active;

  pixel_receiver dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_data      (pix_data),
    .pix_line      (pix_line),
    .pix_frame     (pix_frame),
    .pix_pkt       (pix_pkt),
    .clk           (clk),
    .rst_n         (rst_n),
    .px_valid      (px_valid),
    .px_kind       (px_kind),
    .px_sample     (px_sample),
    .px_col        (px_col),
    .px_row        (px_row),
    .px_width      (px_width),
    .px_height     (px_height),
    .px_frame_no   (px_frame_no),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_alarm_thr (cfg_alarm_thr),
    .cfg_clear_thr (cfg_clear_thr),
    .ev_frame_start(ev_frame_start),
    .ev_frame_end  (ev_frame_end),
    .ev_bad_packet (ev_bad_packet),
    .ev_truncated  (ev_truncated),
    .ev_discarded  (ev_discarded),
    .lost_add_valid(lost_add_valid),
    .lost_add      (lost_add),
    .cfg_clear     (cfg_clear),
    .cfg_status_req(cfg_status_req),
    .frame_active  (frame_active)
  );

  // Expected tokens
  typedef struct {
    logic [1:0]  kind;
    logic [13:0] sample;
    int          col;
    int          row;
    int          width;
    int          height;
    int          frame_no;
    int          alarm_thr;
    int          clear_thr;
  } token_t;

  token_t expected [$];

  // Event counts, expected and seen, since the last reset
  typedef struct {
    int     frame_start;
    int     frame_end;
    int     bad_packet;
    int     truncated;
    int     discarded;
    longint lost;
    int     clear;
    int     status_req;
    int     tokens;
  } counts_t;

  counts_t want;
  counts_t seen;

  // Model of the pixel bus rules
  bit          model_alive;
  int          model_since_reset;
  bit          model_frame_armed;
  bit          model_pkt_armed;
  bit          model_frame_before;
  bit          model_pkt_before;
  bit          model_frame_open;
  bit          model_pkt_open;
  bit          model_row_open;
  int          model_row_length;
  bit          model_in_frame;
  bit          model_cut;
  int          model_rows;
  int          model_width;
  int          model_height;
  int          model_alarm_thr;
  int          model_clear_thr;
  int          pending_width;
  int          pending_height;
  int          pending_alarm_thr;
  int          pending_clear_thr;
  int          model_frame_no;
  bit          model_counted;
  int          packet_length;
  bit          packet_fault;
  logic [13:0] packet_words [8];
  int          samples_expected;

  function automatic void fail(string message);
    errors++;
    $display("receiver: ERROR at %0t: %s", $time, message);
  endfunction

  function automatic void model_reset();
    model_alive = 1'b0;
    model_since_reset = 0;
    model_frame_armed = 1'b0;
    model_pkt_armed = 1'b0;
    model_frame_before = 1'b0;
    model_pkt_before = 1'b0;
    model_frame_open = 1'b0;
    model_pkt_open = 1'b0;
    model_row_open = 1'b0;
    model_row_length = 0;
    model_in_frame = 1'b0;
    model_cut = 1'b0;
    model_rows = 0;
    model_width = 1024;
    model_height = 24;
    model_alarm_thr = 8;
    model_clear_thr = 16;
    pending_width = 1024;
    pending_height = 24;
    pending_alarm_thr = 8;
    pending_clear_thr = 16;
    model_frame_no = 0;
    model_counted = 1'b0;
    packet_length = 0;
    packet_fault = 1'b0;
    expected.delete();
    want = '{default: 0};
    seen = '{default: 0};
  endfunction

  function automatic void push_token(logic [1:0] kind, logic [13:0] sample, int col, int row);
    token_t token;
    token.kind = kind;
    token.sample = sample;
    token.col = col;
    token.row = row;
    token.width = model_width;
    token.height = model_height;
    token.frame_no = model_frame_no;
    token.alarm_thr = model_alarm_thr;
    token.clear_thr = model_clear_thr;
    expected.push_back(token);
    want.tokens++;
  endfunction

  function automatic void model_truncate();
    push_token(KIND_TRUNCATED, '0, 0, 0);
    want.truncated++;
    want.lost += longint'(model_height - model_rows) * model_width;
    model_cut = 1'b1;
  endfunction

  function automatic void model_frame_start();
    model_in_frame = 1'b1;
    model_cut = 1'b0;
    model_rows = 0;
    model_row_length = 0;
    model_width = pending_width;
    model_height = pending_height;
    model_alarm_thr = pending_alarm_thr;
    model_clear_thr = pending_clear_thr;
    model_frame_no = model_counted ? (model_frame_no + 1) % 65536 : 0;
    model_counted = 1'b1;
    push_token(KIND_START, '0, 0, 0);
    want.frame_start++;
  endfunction

  function automatic void model_sample(logic [13:0] data);
    logic [13:0] shifted;
    if (model_in_frame && !model_cut) begin
      if (model_rows == model_height || model_row_length >= model_width) begin
        want.discarded++;
        want.lost++;
      end else begin
        shifted = data - 14'd8192;
        samples_expected++;
        if (break_check && samples_expected == 100) shifted = shifted + 14'd1;
        push_token(KIND_SAMPLE, shifted, model_row_length, model_rows);
      end
    end
    model_row_length++;
  endfunction

  function automatic void model_row_end();
    if (model_in_frame && !model_cut && model_rows < model_height) begin
      if (model_row_length < model_width) begin
        model_truncate();
      end else begin
        model_rows++;
        if (model_rows == model_height) push_token(KIND_END, '0, 0, 0);
      end
    end
    model_row_length = 0;
  endfunction

  function automatic void model_frame_end();
    if (model_in_frame) begin
      want.frame_end++;
      if (!model_cut && model_rows < model_height) model_truncate();
    end
    model_in_frame = 1'b0;
  endfunction

  function automatic void model_judge();
    bit          good;
    logic [13:0] check;
    int          width;
    int          height;
    int          alarm_thr;
    int          clear_thr;
    good = !packet_fault && packet_length == 8;
    if (good) begin
      check = '0;
      for (int i = 0; i < 7; i++) check ^= packet_words[i];
      width = packet_words[1];
      height = packet_words[2];
      alarm_thr = packet_words[3];
      clear_thr = packet_words[4];
      if (packet_words[0][13:4] != 10'h1E5 || packet_words[0][3]) good = 1'b0;
      if (packet_words[1][13:11] != 0 || packet_words[2][13] || packet_words[3][13:8] != 0 || packet_words[4][13:8] != 0) good = 1'b0;
      if (packet_words[5] != 0 || packet_words[6] != 0) good = 1'b0;
      if (packet_words[7] != (check ^ 14'h3FFF)) good = 1'b0;
      if (packet_words[0][0]) begin
        if (width < 64 || width > 1024 || width % 16 != 0) good = 1'b0;
        if (height < 4 || height > 4096 || height % 4 != 0) good = 1'b0;
        if (alarm_thr < 8 || alarm_thr > 127) good = 1'b0;
        if (clear_thr <= alarm_thr || clear_thr > 128) good = 1'b0;
      end
    end
    if (!good) begin
      want.bad_packet++;
    end else begin
      if (packet_words[0][0]) begin
        pending_width = width;
        pending_height = height;
        pending_alarm_thr = alarm_thr;
        pending_clear_thr = clear_thr;
      end
      if (packet_words[0][1]) want.clear++;
      if (packet_words[0][2]) want.status_req++;
    end
    packet_length = 0;
    packet_fault = 1'b0;
  endfunction

  function automatic void model_cycle(logic [13:0] data, bit line, bit frame, bit pkt);
    bit frame_rise;
    bit pkt_rise;
    bit sample;
    if (raw_rst_n && core_running) begin
      model_since_reset++;
      if (model_since_reset >= 8) model_alive = 1'b1;
    end
    frame_rise = frame && !model_frame_before && model_frame_armed;
    pkt_rise = pkt && !model_pkt_before && model_pkt_armed;
    sample = frame && line && !pkt && (model_frame_open || frame_rise);

    // Take the events of this cycle in their order
    if (model_pkt_open && !pkt) model_judge();
    if (model_row_open && !sample) model_row_end();
    if (model_frame_open && !frame) model_frame_end();
    if (frame_rise) model_frame_start();
    if (sample) model_sample(data);
    if (pkt_rise) begin
      packet_length = 0;
      packet_fault = 1'b0;
    end
    if (pkt && (model_pkt_open || pkt_rise)) begin
      if (packet_length < 8) packet_words[packet_length] = data;
      packet_length++;
      if (line || frame != model_frame_before) packet_fault = 1'b1;
    end

    model_frame_armed = model_frame_armed || (!frame && model_alive);
    model_pkt_armed = model_pkt_armed || (!pkt && model_alive);
    model_frame_open = frame && (model_frame_open || frame_rise);
    model_pkt_open = pkt && (model_pkt_open || pkt_rise);
    model_row_open = sample;
    model_frame_before = frame;
    model_pkt_before = pkt;
  endfunction

  // Check every token and event
  always @(negedge clk) begin
    token_t token;
    if (rst_n) begin
      if (px_valid) begin
        seen.tokens++;
        if (expected.size() == 0) begin
          fail($sformatf("token kind %0d with none expected", px_kind));
        end else begin
          token = expected.pop_front();
          if (px_kind != token.kind) begin
            fail($sformatf("token kind %0d, expected %0d", px_kind, token.kind));
          end else if (px_kind == KIND_SAMPLE) begin
            if (px_sample != token.sample || px_col != token.col || px_row != token.row) begin
              fail($sformatf("sample %h at %0d,%0d, expected %h at %0d,%0d",
                             px_sample, px_row, px_col, token.sample, token.row, token.col));
            end
          end
          if (px_kind == KIND_START || px_kind == KIND_SAMPLE) begin
            if (px_width != token.width || px_height != token.height || px_frame_no != token.frame_no
                || cfg_alarm_thr != token.alarm_thr || cfg_clear_thr != token.clear_thr
                || cfg_width != token.width || cfg_height != token.height) begin
              fail($sformatf("settings %0d x %0d frame %0d thresholds %0d %0d, expected %0d x %0d frame %0d thresholds %0d %0d",
                             px_width, px_height, px_frame_no, cfg_alarm_thr, cfg_clear_thr,
                             token.width, token.height, token.frame_no, token.alarm_thr, token.clear_thr));
            end
          end
        end
      end
      if (ev_frame_start != (px_valid && px_kind == KIND_START)) fail("ev_frame_start apart from the start token");
      if (ev_truncated != (px_valid && px_kind == KIND_TRUNCATED)) fail("ev_truncated apart from the truncate token");
      if (ev_frame_start) seen.frame_start++;
      if (ev_frame_end) seen.frame_end++;
      if (ev_bad_packet) seen.bad_packet++;
      if (ev_truncated) seen.truncated++;
      if (ev_discarded) seen.discarded++;
      if (lost_add_valid) seen.lost += lost_add;
      if (cfg_clear) seen.clear++;
      if (cfg_status_req) seen.status_req++;
    end
  end

  // Drive one pixel cycle inside the readout's window
  logic frame_level = 1'b0;

  task automatic cycle(input logic [13:0] data, input bit line, input bit pkt);
    @(posedge pix_clk);
    #2.0;
    pix_data = data;
    pix_line = line;
    pix_frame = frame_level;
    pix_pkt = pkt;
    model_cycle(data, line, frame_level, pkt);
  endtask

  task automatic idle(input int count);
    repeat (count) cycle(14'($urandom), 1'b0, 1'b0);
  endtask

  task automatic row(input int length);
    repeat (length) cycle(14'($urandom), 1'b1, 1'b0);
  endtask

  // Send a frame of the given row lengths
  task automatic send_frame(input int lengths [$], input bit line_at_rise = 1'b0,
                            input bit fall_at_row_end = 1'b0, input int gap = 8);
    frame_level = 1'b1;
    if (!line_at_rise) idle(2);
    foreach (lengths[i]) begin
      row(lengths[i]);
      if (i != lengths.size() - 1 || !fall_at_row_end) idle(gap);
    end
    frame_level = 1'b0;
    idle(gap);
  endtask

  function automatic void full_rows(ref int lengths [$], input int width, input int count);
    lengths.delete();
    repeat (count) lengths.push_back(width);
  endfunction

  // Build and send configuration packets
  typedef logic [13:0] words_t [8];

  function automatic words_t make_packet(input int command, input int width, input int height,
                                         input int alarm_thr, input int clear_thr);
    words_t words;
    logic [13:0] check;
    words[0] = {10'h1E5, 1'b0, 3'(command)};
    words[1] = 14'(width);
    words[2] = 14'(height);
    words[3] = 14'(alarm_thr);
    words[4] = 14'(clear_thr);
    words[5] = '0;
    words[6] = '0;
    check = '0;
    for (int i = 0; i < 7; i++) check ^= words[i];
    words[7] = check ^ 14'h3FFF;
    return words;
  endfunction

  function automatic words_t reseal(input words_t words);
    logic [13:0] check;
    check = '0;
    for (int i = 0; i < 7; i++) check ^= words[i];
    words[7] = check ^ 14'h3FFF;
    return words;
  endfunction

  task automatic send_packet(input words_t words, input int length = 8, input int line_at = -1,
                             input int flip_at = -1);
    for (int i = 0; i < length; i++) begin
      if (i == flip_at) frame_level = !frame_level;
      cycle(i < 8 ? words[i] : 14'($urandom), i == line_at, 1'b1);
    end
  endtask

  // Reset pulse at its minimum length
  task automatic pulse_reset(input real length);
    raw_rst_n = 1'b0;
    model_reset();
    #(length);
    raw_rst_n = 1'b1;
  endtask

  // Compare the counts once the FIFO has drained
  task automatic checkpoint(input string name);
    idle(40);
    @(negedge clk);
    #1.0;
    if (expected.size() != 0) fail($sformatf("%s: %0d tokens never came, next kind %0d", name, expected.size(), expected[0].kind));
    if (seen.frame_start != want.frame_start) fail($sformatf("%s: %0d frame starts, expected %0d", name, seen.frame_start, want.frame_start));
    if (seen.frame_end != want.frame_end) fail($sformatf("%s: %0d frame ends, expected %0d", name, seen.frame_end, want.frame_end));
    if (seen.bad_packet != want.bad_packet) fail($sformatf("%s: %0d bad packets, expected %0d", name, seen.bad_packet, want.bad_packet));
    if (seen.truncated != want.truncated) fail($sformatf("%s: %0d truncations, expected %0d", name, seen.truncated, want.truncated));
    if (seen.discarded != want.discarded) fail($sformatf("%s: %0d discards, expected %0d", name, seen.discarded, want.discarded));
    if (seen.lost != want.lost) fail($sformatf("%s: %0d lost, expected %0d", name, seen.lost, want.lost));
    if (seen.clear != want.clear) fail($sformatf("%s: %0d clears, expected %0d", name, seen.clear, want.clear));
    if (seen.status_req != want.status_req) fail($sformatf("%s: %0d status requests, expected %0d", name, seen.status_req, want.status_req));
    if (frame_active != model_in_frame) fail($sformatf("%s: frame_active %0d, expected %0d", name, frame_active, model_in_frame));
    $display("receiver: %-28s tokens %0d, starts %0d, ends %0d, bad packets %0d, truncations %0d, lost %0d, errors %0d",
             name, seen.tokens, seen.frame_start, seen.frame_end, seen.bad_packet, seen.truncated, seen.lost, errors);
  endtask

  // Scenarios
  initial begin
    int lengths [$];
    words_t words;

    model_reset();
    pix_data = '0;
    #47.0;
    raw_rst_n = 1'b1;
    idle(12);

    // Reset settings, one full frame
    full_rows(lengths, 1024, 24);
    send_frame(lengths);
    checkpoint("default frame 1024 x 24");

    // Good packet with status request and clear
    send_packet(make_packet(7, 64, 8, 20, 40));
    idle(10);
    full_rows(lengths, 64, 8);
    send_frame(lengths);
    checkpoint("packet 64 x 8, frame");

    // Packet between rows applies at the next frame
    frame_level = 1'b1;
    idle(2);
    row(64);
    idle(8);
    row(64);
    idle(2);
    send_packet(make_packet(1, 80, 4, 30, 31));
    idle(2);
    repeat (6) begin
      row(64);
      idle(8);
    end
    frame_level = 1'b0;
    idle(8);
    full_rows(lengths, 80, 4);
    send_frame(lengths);
    checkpoint("packet inside a frame");

    // Short row
    lengths = '{80, 80, 70, 80};
    send_frame(lengths);
    checkpoint("short row");

    // Long row
    lengths = '{80, 95, 80, 80};
    send_frame(lengths);
    checkpoint("long row");

    // Rows beyond the height
    lengths = '{80, 80, 80, 80, 80, 33};
    send_frame(lengths);
    checkpoint("extra rows");

    // Early end between rows, then inside a row
    lengths = '{80, 80};
    send_frame(lengths);
    lengths = '{80, 40};
    send_frame(lengths, 1'b0, 1'b1);
    lengths = '{80, 80, 80};
    send_frame(lengths, 1'b0, 1'b1);
    checkpoint("early ends");

    // Frame rising again after one low cycle
    frame_level = 1'b1;
    idle(2);
    row(80);
    idle(3);
    frame_level = 1'b0;
    idle(1);
    full_rows(lengths, 80, 4);
    send_frame(lengths, 1'b1, 1'b1, 8);
    checkpoint("frame restarts");

    // Packet, then a frame with a sample on its first cycle
    send_packet(make_packet(1, 64, 4, 8, 9));
    full_rows(lengths, 64, 4);
    send_frame(lengths, 1'b1, 1'b1);
    checkpoint("packet then frame at once");

    // Packet rising as a row ends, and a row right after a packet
    frame_level = 1'b1;
    idle(2);
    row(64);
    send_packet(make_packet(4, 0, 0, 0, 0));
    row(64);
    idle(8);
    row(64);
    send_packet(make_packet(1, 128, 8, 100, 128));
    row(64);
    frame_level = 1'b0;
    idle(8);
    full_rows(lengths, 128, 8);
    send_frame(lengths, 1'b0, 1'b0, 8);
    checkpoint("packets against rows");

    // Cut and malformed packets
    words = make_packet(1, 64, 4, 8, 16);
    send_packet(words, 7);
    idle(3);
    send_packet(words, 9);
    idle(3);
    send_packet(words, 8, 3);
    idle(3);
    words[0][13] = 1'b0;
    send_packet(reseal(words));
    idle(3);
    words = make_packet(1, 64, 4, 8, 16);
    words[7] = words[7] ^ 14'h0100;
    send_packet(words);
    idle(3);
    words = make_packet(1, 64, 4, 8, 16);
    words[5] = 14'h0001;
    send_packet(reseal(words));
    idle(3);
    words = make_packet(1, 64, 4, 8, 16);
    words[1][12] = 1'b1;
    send_packet(reseal(words));
    idle(3);
    words = make_packet(1, 64, 4, 8, 16);
    words[0][3] = 1'b1;
    send_packet(reseal(words));
    idle(3);
    checkpoint("cut and corrupt packets");

    // Frame edge inside a packet
    frame_level = 1'b1;
    idle(2);
    row(128);
    idle(2);
    send_packet(make_packet(1, 64, 4, 8, 16), 8, -1, 4);
    idle(8);
    frame_level = 1'b1;
    idle(4);
    send_packet(make_packet(1, 64, 4, 8, 16), 8, -1, 2);
    idle(8);
    checkpoint("frame edge in a packet");

    // Fields out of range
    send_packet(make_packet(1, 1040, 8, 8, 16));
    idle(2);
    send_packet(make_packet(1, 24, 8, 8, 16));
    idle(2);
    send_packet(make_packet(1, 72, 8, 8, 16));
    idle(2);
    send_packet(make_packet(1, 64, 0, 8, 16));
    idle(2);
    send_packet(make_packet(1, 64, 4098, 8, 16));
    idle(2);
    send_packet(make_packet(1, 64, 4100, 8, 16));
    idle(2);
    send_packet(make_packet(1, 64, 8, 7, 16));
    idle(2);
    send_packet(make_packet(1, 64, 8, 0, 16));
    idle(2);
    send_packet(make_packet(1, 64, 8, 128, 129));
    idle(2);
    send_packet(make_packet(1, 64, 8, 20, 20));
    idle(2);
    send_packet(make_packet(1, 64, 8, 20, 200));
    idle(2);
    send_packet(make_packet(1, 64, 8, 20, 129));
    idle(2);
    send_packet(make_packet(6, 24, 0, 3, 200));
    idle(2);
    full_rows(lengths, 128, 8);
    send_frame(lengths);
    send_packet(make_packet(1, 1024, 4096, 127, 128));
    idle(2);
    lengths = '{1024, 1024};
    send_frame(lengths);
    send_packet(make_packet(1, 64, 4, 8, 9));
    idle(2);
    full_rows(lengths, 64, 4);
    send_frame(lengths);
    checkpoint("fields out of range");

    // Reset in the middle of a frame
    frame_level = 1'b1;
    idle(2);
    row(64);
    idle(8);
    fork
      begin
        #(pix_period * (3 + $urandom_range(0, 40)) + $urandom_range(0, 9));
        pulse_reset(40.0);
      end
      begin
        repeat (6) begin
          row(64);
          idle(8);
        end
      end
    join
    frame_level = 1'b0;
    idle(10);
    full_rows(lengths, 1024, 4);
    send_frame(lengths);
    checkpoint("reset in a frame");

    // Reset in the middle of a packet, then a packet at the first allowed cycle
    idle(3);
    fork
      begin
        #(pix_period * 3 + 1.1);
        pulse_reset(40.0);
      end
      send_packet(make_packet(1, 64, 4, 8, 9));
    join
    idle(12);
    pulse_reset(40.0);
    idle(8);
    send_packet(make_packet(1, 64, 8, 8, 9));
    full_rows(lengths, 64, 8);
    send_frame(lengths);
    checkpoint("reset in a packet");

    // Reset with the frame high, then a frame at the first allowed cycle
    frame_level = 1'b1;
    idle(2);
    pulse_reset(40.0);
    idle(20);
    row(64);
    idle(8);
    frame_level = 1'b0;
    idle(2);
    pulse_reset(40.0);
    idle(8);
    full_rows(lengths, 1024, 24);
    send_frame(lengths, 1'b1, 1'b1);
    checkpoint("frame at reset release");

    // Reset swept over a pixel cycle in the middle of rows
    for (int step = 0; step < 6; step++) begin
      frame_level = 1'b1;
      idle(2);
      row(64);
      fork
        begin
          #(pix_period * (5 + step) + pix_period * step / 6.0);
          pulse_reset(40.0);
        end
        begin
          row(64);
          idle(8);
          row(64);
          idle(8);
        end
      join
      frame_level = 1'b0;
      idle(8);
      full_rows(lengths, 1024, 2);
      send_frame(lengths, 1'b1, 1'b1);
      checkpoint($sformatf("reset sweep step %0d", step));
    end

    // Core clock stopped across reset: the frame that rises meanwhile is ignored
    core_running = 1'b0;
    idle(4);
    pulse_reset(40.0);
    idle(10);
    frame_level = 1'b1;
    idle(2);
    row(64);
    idle(8);
    core_running = 1'b1;
    repeat (3) begin
      row(64);
      idle(8);
    end
    frame_level = 1'b0;
    idle(10);
    send_packet(make_packet(1, 64, 4, 8, 9));
    full_rows(lengths, 64, 4);
    send_frame(lengths);
    checkpoint("core clock stopped in reset");

    // Packets while the core clock is stopped, one of them running on as it restarts
    core_running = 1'b0;
    idle(4);
    pulse_reset(40.0);
    idle(10);
    send_packet(make_packet(4, 0, 0, 0, 0));
    idle(4);
    fork
      begin
        #(pix_period * 3);
        core_running = 1'b1;
      end
      send_packet(make_packet(4, 0, 0, 0, 0), 40);
    join
    idle(10);
    send_packet(make_packet(4, 0, 0, 0, 0));
    checkpoint("packets with the core clock stopped");

    // Pixel clock stopped across reset, then a frame at the first allowed cycle
    idle(2);
    pix_running = 1'b0;
    #50.0;
    pulse_reset(40.0);
    #200.0;
    pix_running = 1'b1;
    idle(8);
    full_rows(lengths, 1024, 24);
    send_frame(lengths, 1'b1, 1'b1);
    checkpoint("pixel clock stopped in reset");

    // Random mixture
    send_packet(make_packet(1, 64, 4, 8, 9));
    for (int item = 0; item < 160; item++) begin
      int choice;
      int width;
      int height;
      choice = $urandom_range(0, 9);
      width = 64 + 16 * $urandom_range(0, 4);
      height = 4 * $urandom_range(1, 3);
      if (choice < 3) begin
        send_packet(make_packet($urandom_range(0, 7), width, height, $urandom_range(8, 20), $urandom_range(21, 40)));
        idle($urandom_range(0, 4));
      end else if (choice == 3) begin
        words = make_packet(1, width, height, 8, 9);
        words[$urandom_range(0, 7)][$urandom_range(0, 13)] ^= 1'b1;
        send_packet(words, $urandom_range(7, 9));
        idle($urandom_range(0, 4));
      end else begin
        lengths.delete();
        for (int r = 0; r < pending_height + $urandom_range(0, 1) - $urandom_range(0, 1); r++) begin
          lengths.push_back($urandom_range(0, 5) == 0 ? pending_width + $urandom_range(0, 8) - 4 : pending_width);
        end
        send_frame(lengths, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 8 + $urandom_range(0, 3));
      end
      if (item % 40 == 39) checkpoint($sformatf("random items to %0d", item + 1));
    end

    if (errors == 0) $display("receiver: PASS");
    else $display("receiver: FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("receiver: FAIL (watchdog)");
    $finish;
  end

endmodule
