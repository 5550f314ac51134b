// Spill buffer unit bench

module buffer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int N_LANES = 4;

  localparam int MAX_PRECINCTS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // Lane ports
  logic [N_LANES-1:0]       page_req = '0;
  logic [N_LANES-1:0][1:0]  page_slot = '0;
  logic [N_LANES-1:0]       page_grant;
  logic [N_LANES-1:0]       page_none;
  logic [6:0]               page_number;
  logic [N_LANES-1:0]       wr_valid = '0;
  logic [N_LANES-1:0]       wr_ready;
  logic [N_LANES-1:0][11:0] wr_addr = '0;
  logic [N_LANES-1:0][31:0] wr_data = '0;
  logic [N_LANES-1:0]       wr_idle;
  logic [N_LANES-1:0]       done_valid = '0;
  logic [N_LANES-1:0]       done_ready;
  logic [N_LANES-1:0][1:0]  done_slot = '0;
  logic [N_LANES-1:0][2:0]  done_band = '0;
  logic [N_LANES-1:0][6:0]  done_first_page = '0;
  logic [N_LANES-1:0][11:0] done_length = '0;
  logic [N_LANES-1:0]       done_cut = '0;
  logic [N_LANES-1:0]       done_closed = '0;

  // Dispatcher ports
  logic        open_valid = 1'b0;
  logic        open_ready;
  logic [15:0] open_frame_no = '0;
  logic [9:0]  open_index = '0;
  logic [10:0] open_width = '0;
  logic [12:0] open_height = '0;
  logic [1:0]  open_slot;
  logic        open_dropped;
  logic        trunc_valid = 1'b0;
  logic [1:0]  trunc_slot = '0;

  // Manager to reader
  logic              head_valid;
  logic [1:0]        head_slot;
  logic [15:0]       head_frame_no;
  logic [9:0]        head_index;
  logic [10:0]       head_width;
  logic [12:0]       head_height;
  logic              head_truncated;
  logic [6:0][6:0]   head_first_page;
  logic [6:0][11:0]  head_length;
  logic [6:0]        head_cut;
  logic              free_valid;
  logic [6:0]        free_page;
  logic              release_valid;

  // Status
  logic [7:0]  cfg_alarm_thr = 8'd8;
  logic [7:0]  cfg_clear_thr = 8'd16;
  logic        cfg_clear = 1'b0;
  logic [7:0]  fill_level;
  logic [7:0]  high_water;
  logic        alarm_raw;
  logic        slots_in_use;
  logic        ev_segment_cut;
  logic        ev_precinct_dropped;
  logic [15:0] drop_frame_no;
  logic [9:0]  drop_index;
  logic [10:0] drop_width;

  // Reader, crossbar, stations, framer
  logic              rd_valid;
  logic [11:0]       rd_addr;
  logic              rd_data_valid;
  logic [31:0]       rd_data;
  logic [7:0]        bank_req_valid;
  logic [7:0]        bank_req_write;
  logic [7:0][8:0]   bank_req_addr;
  logic [7:0][31:0]  bank_req_wdata;
  logic [7:0]        bank_rdata_valid;
  logic [7:0][31:0]  bank_rdata;
  logic              hdr_valid;
  logic              hdr_ready = 1'b0;
  logic [15:0]       hdr_frame_no;
  logic [9:0]        hdr_index;
  logic [10:0]       hdr_width;
  logic [12:0]       hdr_height;
  logic              hdr_truncated;
  logic [6:0][11:0]  hdr_length;
  logic [6:0]        hdr_cut;
  logic              data_valid;
  logic              data_ready = 1'b0;
  logic [31:0]       data_word;

  bank_crossbar #(.N_LANES(N_LANES)) u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_idle         (wr_idle),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .bank_req_valid  (bank_req_valid),
    .bank_req_write  (bank_req_write),
    .bank_req_addr   (bank_req_addr),
    .bank_req_wdata  (bank_req_wdata),
    .bank_rdata_valid(bank_rdata_valid),
    .bank_rdata      (bank_rdata)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    bank_station u_bank_station (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .req_valid  (bank_req_valid[bank]),
      .req_write  (bank_req_write[bank]),
      .req_addr   (bank_req_addr[bank]),
      .req_wdata  (bank_req_wdata[bank]),
      .rdata_valid(bank_rdata_valid[bank]),
      .rdata      (bank_rdata[bank])
    );
  end

  bucket_manager #(.N_LANES(N_LANES)) u_manager (
    .clk                (clk),
    .rst_n              (rst_n),
    .page_req           (page_req),
    .page_slot          (page_slot),
    .page_grant         (page_grant),
    .page_none          (page_none),
    .page_number        (page_number),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_slot          (done_slot),
    .done_band          (done_band),
    .done_first_page    (done_first_page),
    .done_length        (done_length),
    .done_cut           (done_cut),
    .done_closed        (done_closed),
    .open_valid         (open_valid),
    .open_ready         (open_ready),
    .open_frame_no      (open_frame_no),
    .open_index         (open_index),
    .open_width         (open_width),
    .open_height        (open_height),
    .open_slot          (open_slot),
    .open_dropped       (open_dropped),
    .trunc_valid        (trunc_valid),
    .trunc_slot         (trunc_slot),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_frame_no      (head_frame_no),
    .head_index         (head_index),
    .head_width         (head_width),
    .head_height        (head_height),
    .head_truncated     (head_truncated),
    .head_first_page    (head_first_page),
    .head_length        (head_length),
    .head_cut           (head_cut),
    .free_valid         (free_valid),
    .free_page          (free_page),
    .release_valid      (release_valid),
    .cfg_alarm_thr      (cfg_alarm_thr),
    .cfg_clear_thr      (cfg_clear_thr),
    .cfg_clear          (cfg_clear),
    .fill_level         (fill_level),
    .high_water         (high_water),
    .alarm_raw          (alarm_raw),
    .slots_in_use       (slots_in_use),
    .ev_segment_cut     (ev_segment_cut),
    .ev_precinct_dropped(ev_precinct_dropped),
    .drop_frame_no      (drop_frame_no),
    .drop_index         (drop_index),
    .drop_width         (drop_width)
  );

  reorder_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_frame_no  (head_frame_no),
    .head_index     (head_index),
    .head_width     (head_width),
    .head_height    (head_height),
    .head_truncated (head_truncated),
    .head_first_page(head_first_page),
    .head_length    (head_length),
    .head_cut       (head_cut),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .release_valid  (release_valid),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_frame_no   (hdr_frame_no),
    .hdr_index      (hdr_index),
    .hdr_width      (hdr_width),
    .hdr_height     (hdr_height),
    .hdr_truncated  (hdr_truncated),
    .hdr_length     (hdr_length),
    .hdr_cut        (hdr_cut),
    .data_valid     (data_valid),
    .data_ready     (data_ready),
    .data_word      (data_word)
  );

  // Bench state
  string test_name = "chains";
  int    errors = 0;
  int    cycle = 0;
  int    wrong_expectation = 0;

  task automatic fail(input string message);
    $display("FAIL t=%0d %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [31:0] pattern(input int precinct, input int band, input int word);
    return {8'(precinct), 4'(band), 12'(word), 8'(precinct * 7 + band * 13 + word * 29)};
  endfunction

  // Expected precincts, in opening order
  int  expected_length[MAX_PRECINCTS][7];
  bit  expected_cut[MAX_PRECINCTS][7];
  bit  expected_truncated[MAX_PRECINCTS];
  int  precinct_slot[MAX_PRECINCTS];
  int  kept_precincts[$];
  int  received_precincts = 0;
  int  received_words = 0;

  // Lane jobs
  typedef struct {
    int precinct;
    int slot;
    int band;
    int length;
    bit close;
  } job_t;

  job_t lane_jobs[8][$];
  int   lane_busy[8];
  int   page_nones = 0;
  int   first_none_cycle = -1;
  int   first_alarm_cycle = -1;
  int   first_low_cycle = -1;
  int   free_at_alarm = -1;
  int   hold_lanes = 0;
  int   most_requests = 0;

  // Request a page for a lane, return -1 for none
  task automatic lane_page(input int lane, input int slot, output int page);
    @(negedge clk);
    page_req[lane] = 1'b1;
    page_slot[lane] = 2'(slot);
    forever begin
      @(posedge clk);
      if (page_grant[lane] || page_none[lane]) break;
    end
    page = page_grant[lane] ? int'(page_number) : -1;
    @(negedge clk);
    page_req[lane] = 1'b0;
  endtask

  task automatic lane_write(input int lane, input int addr, input logic [31:0] data);
    @(negedge clk);
    wr_valid[lane] = 1'b1;
    wr_addr[lane] = 12'(addr);
    wr_data[lane] = data;
    forever begin
      @(posedge clk);
      if (wr_ready[lane]) break;
    end
    @(negedge clk);
    wr_valid[lane] = 1'b0;
  endtask

  // Code one segment: pages, words, links, then the done report
  task automatic lane_segment(input int lane, input job_t job);
    int written;
    int page;
    int next_page;
    int first_page;
    bit cut;
    written = 0;
    page = 0;
    first_page = 0;
    cut = 1'b0;
    while (written < job.length) begin
      if (written % 31 == 0) begin
        lane_page(lane, job.slot, next_page);
        if (next_page < 0) begin
          cut = 1'b1;
          break;
        end
        if (written == 0) first_page = next_page;
        else lane_write(lane, page * 32 + 31, 32'(next_page));
        page = next_page;
      end
      lane_write(lane, page * 32 + written % 31, pattern(job.precinct, job.band, written));
      written++;
      if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 3)) @(negedge clk);
    end
    while (hold_lanes != 0) @(negedge clk);

    // Report once every word is in its bank
    @(negedge clk);
    while (!wr_idle[lane]) @(negedge clk);
    done_valid[lane] = 1'b1;
    done_slot[lane] = 2'(job.slot);
    done_band[lane] = 3'(job.band);
    done_first_page[lane] = 7'(first_page);
    done_length[lane] = 12'(written);
    done_cut[lane] = cut;
    done_closed[lane] = job.close;
    forever begin
      @(posedge clk);
      if (done_ready[lane]) break;
    end
    @(negedge clk);
    done_valid[lane] = 1'b0;
    expected_length[job.precinct][job.band] = written;
    expected_cut[job.precinct][job.band] = cut;
  endtask

  for (genvar lane = 0; lane < N_LANES; lane++) begin : gen_lane
    initial begin
      lane_busy[lane] = 0;
      forever begin
        job_t job;
        wait (lane_jobs[lane].size() != 0);
        lane_busy[lane] = 1;
        job = lane_jobs[lane].pop_front();
        lane_segment(lane, job);
        lane_busy[lane] = 0;
      end
    end
  end

  // Open a precinct and hand its segments to the lanes
  task automatic open_precinct(input int precinct, input int max_length, output bit dropped, input bit close = 1'b0);
    @(negedge clk);
    open_valid = 1'b1;
    open_frame_no = 16'(precinct / 8 + 1);
    open_index = 10'(precinct);
    open_width = 11'(64 + 16 * (precinct % 61));
    open_height = 13'(4 * (precinct % 1000 + 1));
    forever begin
      @(posedge clk);
      if (open_ready) break;
    end
    dropped = open_dropped;
    precinct_slot[precinct] = int'(open_slot);
    @(negedge clk);
    open_valid = 1'b0;
    if (!dropped) begin
      kept_precincts.push_back(precinct);
      expected_truncated[precinct] = close;
      for (int band = 0; band < 7; band++) begin
        job_t job;
        int length;
        length = $urandom_range(1, max_length);
        if ($urandom_range(0, 5) == 0) length = 31 * $urandom_range(1, 2);
        job.precinct = precinct;
        job.slot = precinct_slot[precinct];
        job.band = band;
        job.length = length;
        job.close = close;
        lane_jobs[band % N_LANES].push_back(job);
      end
    end
  endtask

  task automatic wait_lanes_idle();
    forever begin
      int busy;
      busy = 0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        busy += lane_busy[lane] + lane_jobs[lane].size();
      end
      if (busy == 0) break;
      @(negedge clk);
    end
  endtask

  // Framer model
  bit framer_stalls = 1'b1;
  int framer_hold = 0;
  int words_due = 0;
  int current_precinct = -1;
  int current_band = 0;
  int current_word = 0;
  int current_length[7];

  bit framer_half = 1'b0;

  always @(negedge clk) begin
    hdr_ready <= framer_hold == 0 && (!framer_stalls || $urandom_range(0, 2) != 0);
    if (framer_half) data_ready <= !data_ready;
    else data_ready <= !framer_stalls || $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (hdr_valid && hdr_ready) begin
        int precinct;
        if (words_due != 0) fail("header before the last precinct's data");
        if (kept_precincts.size() == 0) begin
          fail("header with no precinct expected");
        end else begin
          precinct = kept_precincts.pop_front();
          current_precinct = precinct;
          if (int'(hdr_index) != precinct) fail($sformatf("header index %0d, expected %0d", hdr_index, precinct));
          if (int'(hdr_frame_no) != precinct / 8 + 1) fail("header frame number");
          if (int'(hdr_width) != 64 + 16 * (precinct % 61)) fail("header width");
          if (int'(hdr_height) != 4 * (precinct % 1000 + 1)) fail("header height");
          if (hdr_truncated != expected_truncated[precinct]) fail($sformatf("precinct %0d truncated flag %0d", precinct, hdr_truncated));
          for (int band = 0; band < 7; band++) begin
            int length;
            length = expected_truncated[precinct] ? 0 : expected_length[precinct][band];
            // Expect one word too many on request, to see the check fail
            if (wrong_expectation != 0 && received_precincts == 0 && band == 0) length++;
            if (int'(hdr_length[band]) != length) begin
              fail($sformatf("precinct %0d band %0d length %0d, expected %0d", precinct, band, hdr_length[band], length));
            end
            if (hdr_cut[band] != expected_cut[precinct][band]) begin
              fail($sformatf("precinct %0d band %0d cut %0d, expected %0d", precinct, band, hdr_cut[band], expected_cut[precinct][band]));
            end
            words_due += int'(hdr_length[band]);
            current_length[band] = int'(hdr_length[band]);
          end
          received_precincts++;
          current_band = 0;
          current_word = 0;
        end
      end
      if (data_valid && data_ready) begin
        if (words_due == 0) begin
          fail("data word outside a precinct");
        end else begin
          while (current_band < 7 && current_word >= current_length[current_band]) begin
            current_band++;
            current_word = 0;
          end
          if (data_word !== pattern(current_precinct, current_band, current_word)) begin
            fail($sformatf("precinct %0d band %0d word %0d is %08h, expected %08h", current_precinct, current_band,
                           current_word, data_word, pattern(current_precinct, current_band, current_word)));
          end
          current_word++;
          words_due--;
          received_words++;
        end
      end
    end
  end

  // Page ownership and fill level
  bit in_use[128];
  int owner[128];
  int pages_in_use = 0;
  int quiet = 0;
  int max_fill = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int answers;
      answers = 0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (page_grant[lane] || page_none[lane]) answers++;
        if (page_grant[lane] && page_none[lane]) fail("grant and none together");
        if (page_grant[lane]) begin
          if (in_use[page_number]) fail($sformatf("page %0d granted while in use", page_number));
          in_use[page_number] = 1'b1;
          owner[page_number] = int'(page_slot[lane]);
          pages_in_use++;
        end
        if (page_none[lane]) begin
          page_nones++;
          if (first_none_cycle < 0) first_none_cycle = cycle;
          if (pages_in_use != 128) fail($sformatf("page_none with %0d pages in use", pages_in_use));
        end
      end
      if (answers > 1) fail("two page answers in one cycle");
      if ($countones(page_req) > most_requests && first_none_cycle < 0) most_requests = $countones(page_req);
      if (free_valid) begin
        if (!in_use[free_page]) fail($sformatf("page %0d freed while free", free_page));
        else if (owner[free_page] != int'(head_slot)) fail($sformatf("page %0d freed for the wrong slot", free_page));
        in_use[free_page] = 1'b0;
        pages_in_use--;
      end
      if (release_valid) begin
        for (int page = 0; page < 128; page++) begin
          if (in_use[page] && owner[page] == int'(head_slot)) begin
            in_use[page] = 1'b0;
            pages_in_use--;
          end
        end
      end
      quiet = (free_valid || release_valid) ? 0 : quiet + 1;
      if (quiet > 3 && int'(fill_level) != pages_in_use) begin
        fail($sformatf("fill level %0d, %0d pages in use", fill_level, pages_in_use));
      end
      if (int'(fill_level) > max_fill) max_fill = int'(fill_level);
      if (128 - pages_in_use <= int'(cfg_alarm_thr) && first_low_cycle < 0) first_low_cycle = cycle;
      if (alarm_raw && first_alarm_cycle < 0) begin
        first_alarm_cycle = cycle;
        free_at_alarm = 128 - pages_in_use;
      end
    end
  end

  // Crossbar: the reader wins, lanes take turns
  int bank_last[8];
  int reader_conflicts = 0;
  int lane_conflicts = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) bank_last[bank] = 0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        int winner;
        winner = -1;
        if (!u_crossbar.reader_hit[bank]) begin
          for (int step = 1; step <= N_LANES; step++) begin
            int lane;
            lane = (bank_last[bank] + step) % N_LANES;
            if (winner < 0 && u_crossbar.bank_request[bank][lane]) winner = lane;
          end
        end
        if (u_crossbar.reader_hit[bank] && u_crossbar.bank_request[bank] != '0) reader_conflicts++;
        if ($countones(u_crossbar.bank_request[bank]) > 1 && !u_crossbar.reader_hit[bank]) lane_conflicts++;
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (u_crossbar.bank_grant[bank][lane] != (lane == winner)) begin
            fail($sformatf("bank %0d grant %b, expected lane %0d", bank, u_crossbar.bank_grant[bank], winner));
            break;
          end
        end
        if (winner >= 0) bank_last[bank] = winner;
      end
    end
  end

  // Wait until every kept precinct has left and the pages are back
  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((kept_precincts.size() != 0 || words_due != 0 || fill_level != 0 || slots_in_use) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (kept_precincts.size() != 0 || words_due != 0) fail("precincts still buffered after the drain");
    repeat (8) @(negedge clk);
    if (fill_level != 0) fail($sformatf("fill level %0d after the drain", fill_level));
    if (slots_in_use) fail("slot still in use after the drain");
  endtask

  // Tests
  task automatic test_chains();
    bit dropped;
    $display("chains: 40 precincts of random segments, reader and lanes together");
    for (int precinct = 0; precinct < 40; precinct++) begin
      dropped = 1'b1;
      while (dropped) begin
        while (slots_in_use && u_manager.slot_count == 3'd4) @(negedge clk);
        open_precinct(precinct, 90, dropped);
        if (dropped) fail("precinct dropped with a slot free");
      end
      if (precinct % 10 == 9) $display("chains: %0d precincts opened, %0d received", precinct + 1, received_precincts);
    end
    wait_lanes_idle();
    drain(200000);
    $display("chains: %0d precincts and %0d words received, %0d reader and %0d lane conflicts at banks",
             received_precincts, received_words, reader_conflicts, lane_conflicts);
    if (received_precincts != 40) fail("precinct count");
    if (reader_conflicts == 0 || lane_conflicts == 0) fail("no bank conflict seen");
  endtask

  task automatic test_conflict();
    int contended;
    $display("conflict: every lane writes bank 3 at once");
    contended = 0;
    fork
      begin
        for (int lane = 0; lane < N_LANES; lane++) begin
          automatic int worker = lane;
          fork
            for (int word = 0; word < 24; word++) begin
              lane_write(worker, (100 + worker) * 32 + 3 + 8 * (word % 3), pattern(200 + worker, 0, word));
            end
          join_none
        end
        wait fork;
      end
      begin
        repeat (400) begin
          @(posedge clk);
          if ($countones(u_crossbar.bank_request[3]) == N_LANES) contended++;
        end
      end
    join_any
    @(negedge clk);
    while (wr_idle != '1) @(negedge clk);
    $display("conflict: %0d cycles with every lane waiting on bank 3", contended);
    if (contended < 2 * N_LANES) fail("too few contended cycles");

    // Check the last words landed in the bank
    for (int lane = 0; lane < N_LANES; lane++) begin
      for (int word = 21; word < 24; word++) begin
        int row;
        row = ((100 + lane) * 32 + 3 + 8 * (word % 3)) >> 3;
        if (gen_bank[3].u_bank_station.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] !== pattern(200 + lane, 0, word)) begin
          fail($sformatf("bank 3 row %0d holds the wrong word", row));
        end
      end
    end
  endtask

  task automatic test_exhaust();
    bit dropped;
    $display("exhaust: four lanes fill the buffer with the framer stopped");
    framer_hold = 1;
    for (int precinct = 0; precinct < 3; precinct++) begin
      open_precinct(precinct, 800, dropped);
    end
    wait_lanes_idle();
    $display("exhaust: %0d pages free at cycle %0d, alarm at cycle %0d with %0d pages free, first page_none at cycle %0d, %0d page_none answers",
             int'(cfg_alarm_thr), first_low_cycle, first_alarm_cycle, free_at_alarm, first_none_cycle, page_nones);
    $display("exhaust: up to %0d lanes asked for a page in one cycle before the first page_none", most_requests);
    if (most_requests < N_LANES) fail("the lanes never asked together");
    if (first_none_cycle < 0) fail("no page_none seen");
    if (first_alarm_cycle < 0 || first_alarm_cycle >= first_none_cycle) fail("alarm did not rise before page_none");
    if (first_alarm_cycle > first_low_cycle + 1) fail("alarm rose more than a cycle after the threshold");
    if (!alarm_raw) fail("alarm low with the buffer full");
    if (fill_level != 8'd128) fail("buffer not full");
    framer_hold = 0;
    drain(400000);
    repeat (4) @(negedge clk);
    if (alarm_raw) fail("alarm still high after the drain");
    if (high_water != 8'd128) fail($sformatf("high-water mark %0d, expected 128", high_water));
  endtask

  task automatic test_slots();
    bit dropped;
    int drops;
    $display("slots: a fifth precinct finds every slot in use");
    framer_hold = 1;
    hold_lanes = 1;
    drops = 0;
    for (int precinct = 0; precinct < 6; precinct++) begin
      fork
        begin
          open_precinct(precinct, 20, dropped);
        end
        begin
          @(posedge clk);
          while (!(open_valid && open_ready)) @(posedge clk);
          @(posedge clk);
          if (precinct >= 4) begin
            if (!ev_precinct_dropped) fail("no drop event");
            if (int'(drop_index) != precinct || int'(drop_frame_no) != precinct / 8 + 1 || int'(drop_width) != 64 + 16 * precinct) begin
              fail("drop event fields");
            end
          end else if (ev_precinct_dropped) begin
            fail("drop event with a slot free");
          end
        end
      join
      if (dropped) drops++;
      if (dropped != (precinct >= 4)) fail($sformatf("precinct %0d dropped %0d", precinct, dropped));
    end
    repeat (2) @(negedge clk);
    if (!alarm_raw) fail("alarm low with every slot in use");
    $display("slots: %0d precincts dropped, alarm high", drops);
    hold_lanes = 0;
    framer_hold = 0;
    wait_lanes_idle();
    drain(100000);
    repeat (4) @(negedge clk);
    if (alarm_raw) fail("alarm still high with slots free");
  endtask

  task automatic test_truncate();
    bit dropped;
    int slot;
    $display("truncate: a precinct closed part way leaves as a header and its pages are swept");
    framer_hold = 1;
    hold_lanes = 1;
    open_precinct(0, 100, dropped, 1'b1);
    slot = precinct_slot[0];
    open_precinct(1, 60, dropped);
    repeat (100) @(negedge clk);
    @(negedge clk);
    trunc_valid = 1'b1;
    trunc_slot = 2'(slot);
    @(negedge clk);
    trunc_valid = 1'b0;
    hold_lanes = 0;
    wait_lanes_idle();
    $display("truncate: %0d pages in use before the reader runs", fill_level);
    framer_hold = 0;
    drain(100000);

    // Every page must be grantable again
    $display("truncate: filling all 128 pages again");
    framer_hold = 1;
    for (int precinct = 2; precinct < 5; precinct++) begin
      open_precinct(precinct, 800, dropped);
    end
    wait_lanes_idle();
    if (fill_level != 8'd128) fail($sformatf("only %0d pages granted after the sweep", fill_level));
    framer_hold = 0;
    drain(400000);
  endtask

  task automatic test_highwater();
    bit dropped;
    int mark;
    $display("highwater: mark follows the peak and a clear resets it to the fill");
    framer_hold = 1;
    open_precinct(0, 200, dropped);
    wait_lanes_idle();
    mark = int'(fill_level);
    repeat (2) @(negedge clk);
    if (int'(high_water) != mark) fail($sformatf("high-water mark %0d, fill %0d", high_water, mark));
    framer_hold = 0;
    drain(100000);
    if (int'(high_water) != mark) fail("high-water mark fell with the fill");
    framer_hold = 1;
    open_precinct(1, 60, dropped);
    wait_lanes_idle();
    @(negedge clk);
    cfg_clear = 1'b1;
    @(negedge clk);
    cfg_clear = 1'b0;
    repeat (2) @(negedge clk);
    if (high_water != fill_level) fail($sformatf("clear left the mark at %0d with fill %0d", high_water, fill_level));
    $display("highwater: peak %0d, after the clear %0d", mark, high_water);
    framer_hold = 0;
    drain(100000);
  endtask

  // Time the reader on buffered precincts
  task automatic rate_run(input int first, input real least);
    bit dropped;
    int start;
    int words;
    real rate;
    framer_hold = 1;
    for (int precinct = first; precinct < first + 3; precinct++) begin
      open_precinct(precinct, 300, dropped);
    end
    wait_lanes_idle();
    words = received_words;
    start = cycle;
    framer_hold = 0;
    drain(100000);
    words = received_words - words;
    rate = real'(words) / real'(cycle - start);
    $display("rate: %0d words in %0d cycles, %0.2f words per cycle", words, cycle - start, rate);
    if (rate < least) fail($sformatf("reader slower than %0.2f words per cycle", least));
  endtask

  task automatic test_rate();
    framer_stalls = 1'b0;
    $display("rate: a framer that takes a word in every cycle");
    rate_run(0, 0.5);
    $display("rate: a framer that takes a word in every other cycle, as the link framer does");
    framer_half = 1'b1;
    rate_run(3, 0.48);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("wrong=%d", wrong_expectation));
    repeat (3) @(negedge clk);
    if (open_ready || wr_ready != '0) fail("a port is ready in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    $display("buffer: test %s with %0d lanes", test_name, N_LANES);
    case (test_name)
      "chains": test_chains();
      "conflict": test_conflict();
      "exhaust": test_exhaust();
      "slots": test_slots();
      "truncate": test_truncate();
      "highwater": test_highwater();
      "rate": test_rate();
      default: fail("unknown test");
    endcase
    if (errors == 0) $display("PASS buffer %s", test_name);
    else $display("FAIL buffer %s, %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL buffer %s, watchdog: reader state %0d, %0d slots in use, fill %0d, %0d precincts received",
             test_name, u_reader.state, u_manager.slot_count, fill_level, received_precincts);
    $finish;
  end

endmodule
