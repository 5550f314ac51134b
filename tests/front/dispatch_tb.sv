// Lane dispatcher testbench

`timescale 1ns/1ps

module dispatch_tb #(
  parameter int N_LANES = 4
);

  localparam int BANDS = 7;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_TRUNCATE = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // Subband-to-lane table, subbands in the order LL2, HL2, LH2, HH2, HL1, LH1, HH1
  function automatic int table_lane(input int band);
    int lanes [4][7] = '{
      '{0, 1, 2, 0, 0, 1, 2},
      '{0, 1, 2, 3, 0, 1, 2},
      '{0, 1, 3, 4, 0, 1, 2},
      '{3, 3, 4, 5, 0, 1, 2}
    };
    return lanes[N_LANES - 3][band];
  endfunction

  function automatic int table_context(input int band);
    int contexts [4][7] = '{
      '{1, 1, 1, 2, 0, 0, 0},
      '{1, 1, 1, 0, 0, 0, 0},
      '{1, 1, 0, 0, 0, 0, 0},
      '{0, 1, 0, 0, 0, 0, 0}
    };
    return contexts[N_LANES - 3][band];
  endfunction

  // Run settings
  int  seed = 1;
  bit  break_check = 1'b0;
  int  errors = 0;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    break_check = $test$plusargs("break");
    void'($urandom(seed));
  end

  always #4.3475 clk = ~clk;

  // Dispatcher ports
  logic                          l1_valid = 1'b0;
  logic [15:0]                   l1_hl = '0;
  logic [15:0]                   l1_lh = '0;
  logic [15:0]                   l1_hh = '0;
  logic [10:0]                   l1_row = '0;
  logic [8:0]                    l1_col = '0;
  logic                          l1_last = 1'b0;
  logic                          l2_valid = 1'b0;
  logic [17:0]                   l2_ll = '0;
  logic [17:0]                   l2_hl = '0;
  logic [17:0]                   l2_lh = '0;
  logic [17:0]                   l2_hh = '0;
  logic [9:0]                    l2_row = '0;
  logic [7:0]                    l2_col = '0;
  logic                          l2_last = 1'b0;
  logic                          ctl2_valid = 1'b0;
  logic [1:0]                    ctl2_kind = '0;
  logic [10:0]                   ctl2_width = '0;
  logic [12:0]                   ctl2_height = '0;
  logic [15:0]                   ctl2_frame_no = '0;
  logic [N_LANES-1:0]            grp_valid;
  logic [N_LANES-1:0]            grp_ready = '0;
  logic [N_LANES-1:0][1:0]       grp_context;
  logic [N_LANES-1:0][2:0]       grp_band;
  logic [N_LANES-1:0][1:0]       grp_slot;
  logic [N_LANES-1:0]            grp_first;
  logic [N_LANES-1:0]            grp_last;
  logic [N_LANES-1:0]            grp_close;
  logic [N_LANES-1:0][3:0][17:0] grp_coef;
  logic                          open_valid;
  logic                          open_ready = 1'b0;
  logic [15:0]                   open_frame_no;
  logic [9:0]                    open_index;
  logic [10:0]                   open_width;
  logic [12:0]                   open_height;
  logic [1:0]                    open_slot = '0;
  logic                          open_dropped = 1'b0;
  logic                          trunc_valid;
  logic [1:0]                    trunc_slot;
  logic                          ev_lane_overrun;

  lane_dispatch #(
    .N_LANES(N_LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .l1_valid       (l1_valid),
    .l1_hl          (l1_hl),
    .l1_lh          (l1_lh),
    .l1_hh          (l1_hh),
    .l1_row         (l1_row),
    .l1_col         (l1_col),
    .l1_last        (l1_last),
    .l2_valid       (l2_valid),
    .l2_ll          (l2_ll),
    .l2_hl          (l2_hl),
    .l2_lh          (l2_lh),
    .l2_hh          (l2_hh),
    .l2_row         (l2_row),
    .l2_col         (l2_col),
    .l2_last        (l2_last),
    .ctl2_valid     (ctl2_valid),
    .ctl2_kind      (ctl2_kind),
    .ctl2_width     (ctl2_width),
    .ctl2_height    (ctl2_height),
    .ctl2_frame_no  (ctl2_frame_no),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_context    (grp_context),
    .grp_band       (grp_band),
    .grp_slot       (grp_slot),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_close      (grp_close),
    .grp_coef       (grp_coef),
    .open_valid     (open_valid),
    .open_ready     (open_ready),
    .open_frame_no  (open_frame_no),
    .open_index     (open_index),
    .open_width     (open_width),
    .open_height    (open_height),
    .open_slot      (open_slot),
    .open_dropped   (open_dropped),
    .trunc_valid    (trunc_valid),
    .trunc_slot     (trunc_slot),
    .ev_lane_overrun(ev_lane_overrun)
  );

  // Scheduled source items
  typedef struct {
    longint      time_due;
    int          row;
    int          col;
    logic [17:0] coef [4];
    bit          last;
  } coef_item_t;

  typedef struct {
    longint      time_due;
    logic [1:0]  kind;
    int          width;
    int          height;
    int          frame_no;
  } control_item_t;

  coef_item_t    l1_schedule [$];
  coef_item_t    l2_schedule [$];
  control_item_t control_schedule [$];

  // Expected groups and closes of each subband
  typedef struct {
    bit          close;
    bit          first;
    bit          last;
    int          precinct_key;
    logic [17:0] coef [4];
  } group_t;

  // Kept in rings, since arrays of queues lose entries in the simulator
  localparam int CAPACITY = 4096;

  group_t expected_store [BANDS][CAPACITY];
  int     expected_head [BANDS];
  int     expected_tail [BANDS];
  int     expected_opens [$];
  int     expected_truncs [$];

  // Model state
  longint now = 0;
  int     source_frame = 0;
  int     source_frame_no = 0;
  int     source_width = 1024;
  int     source_height = 24;
  int     drop_percent = 0;
  int     lane_stall_percent = 0;
  int     stalled_lane = -1;
  int     open_delay_least = 0;
  int     open_delay_most = 0;
  int     open_wait = -1;
  logic [17:0] partial [BANDS][4];
  int     precinct_opened [$];
  bit     precinct_dropped [int];
  int     precinct_slot [int];
  bit [6:0] precinct_ended [int];
  int     next_slot = 0;
  int     lane_held [N_LANES];
  bit     lane_held_end [N_LANES][2];
  int     lane_coding [N_LANES];
  bit     lane_ending [N_LANES];
  int     lane_end_wait [N_LANES];
  int     groups_seen = 0;
  int     closes_seen = 0;
  int     overruns_seen = 0;
  int     drops_made = 0;
  int     truncs_seen = 0;

  // What a lane released after overruns takes, by subband
  int     released_lane = -1;
  bit     released_close [BANDS][4];
  bit     released_open [BANDS];
  int     released_items [BANDS];

  int     source_width_of [int];
  int     source_height_of [int];
  int     source_frame_no_of [int];

  // Stability of an offered group
  logic [N_LANES-1:0] offered_before = '0;
  logic [N_LANES-1:0][3:0][17:0] coef_before;
  logic [N_LANES-1:0][1:0] context_before;

  function automatic void fail(string message);
    errors++;
    $display("dispatch: ERROR at cycle %0d: %s", now, message);
  endfunction

  function automatic void expect_group(int band, group_t group);
    expected_store[band][expected_tail[band] % CAPACITY] = group;
    expected_tail[band]++;
  endfunction

  function automatic int expected_count(int band);
    return expected_tail[band] - expected_head[band];
  endfunction

  function automatic int key_of(int frame, int precinct);
    return frame * 4096 + precinct;
  endfunction

  // Record what the dispatcher must do with one source item
  function automatic void model_level1(coef_item_t item);
    int precinct;
    int key;
    group_t group;
    precinct = item.row / 2;
    key = key_of(source_frame, precinct);
    if (item.row % 2 == 0 && item.col == 0) begin
      precinct_opened.push_back(precinct);
      precinct_dropped[key] = $urandom_range(0, 99) < drop_percent;
      precinct_ended[key] = '0;
      expected_opens.push_back(key);
      if (precinct_dropped[key]) drops_made++;
    end
    for (int band = 4; band < 7; band++) partial[band][item.col % 4] = item.coef[band - 4];
    if (item.col % 4 == 3) begin
      if (item.row % 2 == 1 && item.col == source_width / 2 - 1) precinct_ended[key][6:4] = 3'b111;
      if (!precinct_dropped[key]) begin
        for (int band = 4; band < 7; band++) begin
          group.close = 1'b0;
          group.first = item.row % 2 == 0 && item.col == 3;
          group.last = item.row % 2 == 1 && item.col == source_width / 2 - 1;
          group.precinct_key = key;
          group.coef = partial[band];
          expect_group(band, group);
        end
      end
    end
  endfunction

  function automatic void model_level2(coef_item_t item);
    int key;
    group_t group;
    key = key_of(source_frame, item.row);
    for (int band = 0; band < 4; band++) partial[band][item.col % 4] = item.coef[band];
    if (item.col % 4 == 3) begin
      if (item.col == source_width / 4 - 1) precinct_ended[key][3:0] = 4'b1111;
      if (!precinct_dropped[key]) begin
        for (int band = 0; band < 4; band++) begin
          group.close = 1'b0;
          group.first = item.col == 3;
          group.last = item.col == source_width / 4 - 1;
          group.precinct_key = key;
          group.coef = partial[band];
          expect_group(band, group);
        end
      end
    end
  endfunction

  function automatic void model_truncate();
    group_t group;
    int key;
    foreach (precinct_opened[i]) begin
      key = key_of(source_frame, precinct_opened[i]);
      if (!precinct_dropped[key] && precinct_ended[key] != 7'h7F) begin
        expected_truncs.push_back(key);
        for (int band = 0; band < BANDS; band++) begin
          if (!precinct_ended[key][band]) begin
            group.close = 1'b1;
            group.first = 1'b0;
            group.last = 1'b0;
            group.precinct_key = key;
            expect_group(band, group);
          end
        end
      end
    end
  endfunction

  // Drive the source, the bucket manager and the lanes each cycle
  always @(negedge clk) begin
    coef_item_t    item;
    control_item_t control;
    int            key;

    now++;
    l1_valid = 1'b0;
    l2_valid = 1'b0;
    ctl2_valid = 1'b0;

    if (control_schedule.size() != 0 && control_schedule[0].time_due <= now) begin
      control = control_schedule.pop_front();
      ctl2_valid = 1'b1;
      ctl2_kind = control.kind;
      ctl2_width = 11'(control.width);
      ctl2_height = 13'(control.height);
      ctl2_frame_no = 16'(control.frame_no);
      if (control.kind == KIND_TRUNCATE) model_truncate();
    end

    if (l1_schedule.size() != 0 && l1_schedule[0].time_due <= now) begin
      item = l1_schedule.pop_front();
      l1_valid = 1'b1;
      l1_row = 11'(item.row);
      l1_col = 9'(item.col);
      l1_hl = item.coef[0][15:0];
      l1_lh = item.coef[1][15:0];
      l1_hh = item.coef[2][15:0];
      l1_last = item.last;
      model_level1(item);
    end

    if (l2_schedule.size() != 0 && l2_schedule[0].time_due <= now) begin
      item = l2_schedule.pop_front();
      l2_valid = 1'b1;
      l2_row = 10'(item.row);
      l2_col = 8'(item.col);
      l2_ll = item.coef[0];
      l2_hl = item.coef[1];
      l2_lh = item.coef[2];
      l2_hh = item.coef[3];
      l2_last = item.last;
      model_level2(item);
    end

    // Answer opens, some a few cycles late
    if (!open_valid) open_wait = -1;
    else if (open_wait < 0) open_wait = $urandom_range(open_delay_least, open_delay_most);
    else if (open_wait > 0) open_wait--;
    open_ready = rst_n && open_valid && open_wait == 0;
    if (open_ready) begin
      if (expected_opens.size() == 0) begin
        fail("open with none expected");
      end else begin
        key = expected_opens.pop_front();
        if (open_index != 10'(key % 4096) || open_width != 11'(source_width_of[key / 4096])
            || open_height != 13'(source_height_of[key / 4096]) || open_frame_no != 16'(source_frame_no_of[key / 4096])) begin
          fail($sformatf("open of precinct %0d frame %0d %0d x %0d, expected precinct %0d",
                         open_index, open_frame_no, open_width, open_height, key % 4096));
        end
        open_dropped = precinct_dropped[key];
        open_slot = 2'(next_slot);
        precinct_slot[key] = next_slot;
        next_slot = (next_slot + 1) % 4;
      end
    end

    // Lanes hold two groups ahead of the one they code, code a group in four
    // cycles, wait now and then for a page, and take nothing while a segment
    // end drains and reports.
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane_coding[lane] > 0) begin
        lane_coding[lane]--;
        if (lane_coding[lane] == 0 && lane_ending[lane]) begin
          lane_end_wait[lane] = $urandom_range(6, 12);
          lane_ending[lane] = 1'b0;
        end
      end else if (lane_end_wait[lane] > 0) begin
        lane_end_wait[lane]--;
      end else if (lane_held[lane] > 0) begin
        lane_ending[lane] = lane_held_end[lane][0];
        lane_coding[lane] = lane_held_end[lane][0] ? 1 : 4;
        if ($urandom_range(0, 99) < lane_stall_percent) lane_coding[lane] += $urandom_range(2, 4);
        lane_held_end[lane][0] = lane_held_end[lane][1];
        lane_held[lane]--;
      end
      grp_ready[lane] = rst_n
                     && lane_held[lane] < 2
                     && lane_end_wait[lane] == 0
                     && lane != stalled_lane
                     && $urandom_range(0, 99) >= lane_stall_percent;
    end

    #0.1;
    if (rst_n) check_outputs();
  end

  // Check offered groups, truncations and overruns
  function automatic void check_outputs();
    int band;
    int key;
    logic [17:0] want;
    group_t group;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (offered_before[lane] && (!grp_valid[lane] || grp_coef[lane] != coef_before[lane] || grp_context[lane] != context_before[lane])) begin
        fail($sformatf("lane %0d: offer changed before it was taken", lane));
      end
      offered_before[lane] = grp_valid[lane] && !grp_ready[lane];
      coef_before[lane] = grp_coef[lane];
      context_before[lane] = grp_context[lane];
      if (grp_valid[lane] && grp_ready[lane]) begin
        band = grp_band[lane];
        if (band >= BANDS || table_lane(band) != lane || table_context(band) != grp_context[lane]) begin
          fail($sformatf("lane %0d context %0d got subband %0d", lane, grp_context[lane], band));
        end else if (lane == released_lane) begin
          released_items[band]++;
          if (grp_close[lane]) released_close[band][grp_slot[lane]] = 1'b1;
          if (grp_first[lane]) released_open[band] = 1'b1;
          if (grp_close[lane] || grp_last[lane]) released_open[band] = 1'b0;
          lane_held_end[lane][lane_held[lane]] = grp_close[lane] || grp_last[lane];
          lane_held[lane]++;
        end else if (expected_count(band) == 0) begin
          fail($sformatf("lane %0d: subband %0d group with none expected", lane, band));
        end else begin
          group = expected_store[band][expected_head[band] % CAPACITY];
          expected_head[band]++;
          if (break_check && groups_seen == 500) group.coef[1] = group.coef[1] + 18'd1;
          if (grp_close[lane] != group.close || grp_first[lane] != group.first || grp_last[lane] != group.last) begin
            fail($sformatf("subband %0d: close %0d first %0d last %0d, expected %0d %0d %0d (precinct %0d)",
                           band, grp_close[lane], grp_first[lane], grp_last[lane],
                           group.close, group.first, group.last, group.precinct_key % 4096));
          end
          if (!precinct_slot.exists(group.precinct_key) || grp_slot[lane] != 2'(precinct_slot[group.precinct_key])) begin
            fail($sformatf("subband %0d: slot %0d for precinct %0d", band, grp_slot[lane], group.precinct_key % 4096));
          end
          if (!group.close) begin
            for (int i = 0; i < 4; i++) begin
              want = band < 4 ? group.coef[i] : {{2{group.coef[i][15]}}, group.coef[i][15:0]};
              if (grp_coef[lane][i] != want) begin
                fail($sformatf("subband %0d: coefficient %0d is %h, expected %h", band, i, grp_coef[lane][i], want));
              end
            end
            groups_seen++;
          end else begin
            closes_seen++;
          end
          lane_held_end[lane][lane_held[lane]] = group.close || group.last;
          lane_held[lane]++;
        end
      end
    end
    if (trunc_valid) begin
      truncs_seen++;
      if (expected_truncs.size() == 0) begin
        fail("truncation with none expected");
      end else begin
        key = expected_truncs.pop_front();
        if (trunc_slot != 2'(precinct_slot[key])) fail($sformatf("truncation of slot %0d, expected %0d", trunc_slot, precinct_slot[key]));
      end
    end
    if (ev_lane_overrun) overruns_seen++;
  endfunction

  // Schedule one frame as the two lifting levels emit it
  // Pair k of level 1 leaves during input row 2k+2, pair m of level 2 during
  // row 4m+6, and the last pairs of both during row H-1.
  task automatic schedule_frame(input int width, input int height, input real rate, input int cut_row = -1,
                                input int cut_column = 0, input int jitter = 0, input int tail = 40);
    longint start;
    longint row_start [$];
    longint cut_time;
    longint due;
    longint last_due;
    real    row_cycles;
    int     row;
    coef_item_t item;
    control_item_t control;

    // Wait for the frame before to leave the source
    wait_source();
    source_frame++;
    source_width = width;
    source_height = height;
    source_width_of[source_frame] = width;
    source_height_of[source_frame] = height;
    source_frame_no_of[source_frame] = source_frame_no;
    precinct_opened.delete();
    start = now + 4;

    control.time_due = start;
    control.kind = KIND_START;
    control.width = width;
    control.height = height;
    control.frame_no = source_frame_no;
    control_schedule.push_back(control);
    source_frame_no = (source_frame_no + 1) % 65536;

    row_cycles = width / rate + 8.0 / rate;
    for (int r = 0; r < height; r++) row_start.push_back(start + 20 + longint'(r * row_cycles));
    cut_time = cut_row < 0 ? 64'h7FFF_FFFF_FFFF : row_start[cut_row] + longint'(cut_column / rate);

    // Level-1 pairs
    last_due = 0;
    for (int k = 0; k < height / 2; k++) begin
      row = k == height / 2 - 1 ? height - 1 : 2 * k + 2;
      for (int n = 0; n < width / 2; n++) begin
        due = row_start[row] + 6 + longint'((2 * n + 2) / rate) + $urandom_range(0, jitter);
        if (due <= last_due) due = last_due + 1;
        if (due >= cut_time) break;
        last_due = due;
        item.time_due = due;
        item.row = k;
        item.col = n;
        item.last = k == height / 2 - 1;
        for (int i = 0; i < 3; i++) item.coef[i] = {2'b00, 16'($urandom)};
        l1_schedule.push_back(item);
      end
    end

    // Level-2 pairs
    last_due = 0;
    for (int m = 0; m < height / 4; m++) begin
      row = m == height / 4 - 1 ? height - 1 : 4 * m + 6;
      for (int j = 0; j < width / 4; j++) begin
        due = row_start[row] + 11 + longint'((4 * j + 4) / rate) + $urandom_range(0, jitter);
        if (due <= last_due) due = last_due + 1;
        if (due >= cut_time) break;
        last_due = due;
        item.time_due = due;
        item.row = m;
        item.col = j;
        item.last = m == height / 4 - 1;
        for (int i = 0; i < 4; i++) item.coef[i] = 18'($urandom);
        l2_schedule.push_back(item);
      end
    end

    // End or truncate behind the last coefficient
    control.time_due = (cut_row < 0 ? row_start[height - 1] + longint'((width + 8) / rate) : cut_time) + tail;
    control.kind = cut_row < 0 ? KIND_END : KIND_TRUNCATE;
    control_schedule.push_back(control);
  endtask

  task automatic wait_source();
    while (l1_schedule.size() != 0 || l2_schedule.size() != 0 || control_schedule.size() != 0) @(negedge clk);
  endtask

  // Wait until the source and the queues have drained
  task automatic drain(input string name);
    int pending;
    wait_source();
    repeat (200) @(negedge clk);
    pending = 0;
    for (int band = 0; band < BANDS; band++) pending += expected_count(band);
    if (pending != 0) fail($sformatf("%s: %0d groups or closes never came", name, pending));
    if (expected_opens.size() != 0) fail($sformatf("%s: %0d opens never came", name, expected_opens.size()));
    if (expected_truncs.size() != 0) fail($sformatf("%s: %0d truncations never came", name, expected_truncs.size()));
    if (overruns_seen != 0) fail($sformatf("%s: %0d lane overruns", name, overruns_seen));
    $display("dispatch: %-34s groups %0d, closes %0d, truncations %0d, dropped precincts %0d, errors %0d",
             name, groups_seen, closes_seen, truncs_seen, drops_made, errors);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    l1_schedule.delete();
    l2_schedule.delete();
    control_schedule.delete();
    for (int band = 0; band < BANDS; band++) expected_head[band] = expected_tail[band];
    expected_opens.delete();
    expected_truncs.delete();
    offered_before = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_held[lane] = 0;
      lane_coding[lane] = 0;
      lane_ending[lane] = 1'b0;
      lane_end_wait[lane] = 0;
    end
    next_slot = 0;
    source_frame_no = 0;
    overruns_seen = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // Scenarios
  initial begin
    real full_rate;
    int key;
    reset_all();

    // Three lanes carry one coefficient per cycle at one sample per cycle, so
    // they run at the pixel rate.
    full_rate = N_LANES == 3 ? 0.7 : 1.0;

    schedule_frame(64, 8, full_rate);
    drain("frame 64 x 8");

    schedule_frame(1024, 24, full_rate, -1, 0, 2);
    drain("frame 1024 x 24");

    schedule_frame(1024, 24, 0.7, -1, 0, 3);
    drain("frame 1024 x 24 at the pixel rate");

    lane_stall_percent = 5;
    open_delay_most = 6;
    drop_percent = 25;
    schedule_frame(80, 12, full_rate, -1, 0, 2);
    schedule_frame(128, 4, full_rate, -1, 0, 2);
    schedule_frame(1024, 8, full_rate, -1, 0, 2);
    schedule_frame(64, 24, full_rate, -1, 0, 2);
    drain("frames with drops and late opens");

    // Truncations at every kind of point, each followed by a frame at once
    drop_percent = 10;
    schedule_frame(64, 24, full_rate, 2, 5, 1, 10);
    schedule_frame(64, 8, full_rate, -1, 0, 1, 10);
    schedule_frame(128, 24, full_rate, 6, 100, 1, 10);
    schedule_frame(64, 8, full_rate);
    schedule_frame(256, 12, full_rate, 11, 30, 1, 3);
    schedule_frame(256, 12, full_rate, 4, 0, 1, 3);
    schedule_frame(256, 12, full_rate, 10, 200, 1, 3);
    schedule_frame(64, 4, full_rate, 0, 10);
    schedule_frame(64, 4, full_rate, 3, 63);
    // Truncations that meet an open still waiting for its answer
    open_delay_least = 6;
    schedule_frame(64, 8, full_rate, 2, 9, 0, 2);
    schedule_frame(128, 12, full_rate, 6, 9, 0, 2);
    wait_source();
    open_delay_least = 0;

    // Truncation with precincts 3 and 4 open, across the wrap of the table
    schedule_frame(64, 24, full_rate, 18, 30, 0, 3);
    drain("truncations");

    // A second truncation while the first still waits for room
    drop_percent = 0;
    schedule_frame(128, 12, full_rate, 6, 60, 0, 3);
    wait_source();
    stalled_lane = table_lane(3);
    schedule_frame(64, 8, full_rate, 2, 11, 0, 3);
    wait_source();
    repeat (20) @(negedge clk);
    stalled_lane = -1;
    drain("truncation behind a held lane");

    for (int round = 0; round < 30; round++) begin
      int width;
      int height;
      width = 64 + 16 * $urandom_range(0, 12);
      height = 4 * $urandom_range(1, 8);
      if ($urandom_range(0, 2) == 0) begin
        schedule_frame(width, height, full_rate, $urandom_range(0, height - 1), $urandom_range(0, width - 1), 2, $urandom_range(2, 30));
      end else begin
        schedule_frame(width, height, $urandom_range(0, 1) == 0 ? full_rate : 0.7, -1, 0, 2);
      end
    end
    drain("random frames");

    // A lane held off loses groups and says so
    lane_stall_percent = 0;
    drop_percent = 0;
    stalled_lane = N_LANES - 1;
    schedule_frame(256, 8, full_rate);
    while (l1_schedule.size() != 0 || l2_schedule.size() != 0) @(negedge clk);
    if (overruns_seen == 0) fail("no overrun from a lane held off");
    else $display("dispatch: lane %0d held off, %0d overrun pulses", stalled_lane, overruns_seen);

    // Release the lane: a close for precinct 1 must come and end the segment
    // The queue stays full across both segment ends of the frame, so the
    // close owed for precinct 0 is replaced by the one for precinct 1 before
    // it can enter, and the segment of precinct 0 ends with that close.
    for (int band = 0; band < BANDS; band++) begin
      released_open[band] = 1'b0;
      released_items[band] = 0;
      for (int slot = 0; slot < 4; slot++) released_close[band][slot] = 1'b0;
    end
    released_lane = stalled_lane;
    stalled_lane = -1;
    wait_source();
    repeat (100) @(negedge clk);
    for (int band = 0; band < BANDS; band++) begin
      if (table_lane(band) == released_lane) begin
        key = key_of(source_frame, 1);
        if (!released_close[band][precinct_slot[key]]) begin
          fail($sformatf("subband %0d: no close for precinct 1 after its last group was lost", band));
        end
        if (released_open[band]) fail($sformatf("subband %0d: segment never ended after the lane was released", band));
        $display("dispatch: lane %0d released, subband %0d took %0d groups and closes", released_lane, band,
                 released_items[band]);
      end
    end
    released_lane = -1;
    reset_all();
    schedule_frame(64, 8, full_rate);
    drain("frame after reset");

    if (errors == 0) $display("dispatch: PASS");
    else $display("dispatch: FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("dispatch: FAIL (watchdog)");
    $finish;
  end

endmodule
