// Coder lane testbench

module coder_lane_tb;

  localparam int QUEUE_DEPTH = 4;
  localparam int STALL_LIMIT = 3000;

  // Lane 0 of four lanes carries HL1 and LL2
  localparam int CONTEXTS = 2;

  logic             clk;
  logic             rst_n;
  logic             grp_valid;
  logic             grp_ready;
  logic [0:0]       grp_context;
  logic [2:0]       grp_band;
  logic [1:0]       grp_slot;
  logic             grp_first;
  logic             grp_last;
  logic             grp_close;
  logic [3:0][17:0] grp_coef;
  logic             page_req;
  logic [1:0]       page_slot;
  logic             page_grant;
  logic             page_none;
  logic [6:0]       page_number;
  logic             wr_valid;
  logic             wr_ready;
  logic [11:0]      wr_addr;
  logic [31:0]      wr_data;
  logic             wr_idle;
  logic             done_valid;
  logic             done_ready;
  logic [1:0]       done_slot;
  logic [2:0]       done_band;
  logic [6:0]       done_first_page;
  logic [11:0]      done_length;
  logic             done_cut;
  logic             done_closed;
  logic             scan_out;

  coder_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_context    (grp_context),
    .grp_band       (grp_band),
    .grp_slot       (grp_slot),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_close      (grp_close),
    .grp_coef       (grp_coef),
    .page_req       (page_req),
    .page_slot      (page_slot),
    .page_grant     (page_grant),
    .page_none      (page_none),
    .page_number    (page_number),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_idle        (wr_idle),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_slot      (done_slot),
    .done_band      (done_band),
    .done_first_page(done_first_page),
    .done_length    (done_length),
    .done_cut       (done_cut),
    .done_closed    (done_closed),
    .scan_in        (1'b0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  real period_ns = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Vectors
  int test_ready[$];
  int test_grant_delay[$];
  int test_done_delay[$];
  int test_valid[$];
  int test_reset_at[$];
  int test_rate[$];
  string test_name[$];
  int test_token_first[$];
  int test_token_end[$];
  int test_report_first[$];
  int test_report_end[$];
  int test_none_first[$];
  int test_none_end[$];
  int none_request[$];
  int token_context[$];
  int token_band[$];
  int token_slot[$];
  int token_first[$];
  int token_last[$];
  int token_close[$];
  logic [71:0] token_coef[$];
  int report_closed[$];
  int report_band[$];
  int report_slot[$];
  int report_bits[$];
  int report_word_first[$];
  int report_word_count[$];
  int report_early_first[$];
  int report_early_count[$];
  int early_page[$];
  logic [31:0] expected_word[$];

  // Bucket manager model
  int          free_pages[$];
  bit          page_granted [128];
  int          page_owner_slot [128];
  int          page_next_offset [128];
  int          request_count;
  int          none_given;
  bit          request_open;
  int          request_wait;
  int          request_number;
  logic [1:0]  request_slot;
  bit          request_answered;

  // Crossbar and bank model
  logic [11:0] queue_addr[$];
  logic [31:0] queue_data[$];
  logic [11:0] flight_addr[$];
  logic [31:0] flight_data[$];
  int          flight_arrival[$];
  logic [31:0] bank_word [4096];
  bit          bank_written [4096];
  bit          bank_accounted [4096];
  bit          idle_before;
  bit          valid_before;

  // Page request seen as word 30 went out
  bit          page_fresh [128];
  bit          page_early [128];
  int          early_checked;
  int          early_seen;

  // Report model
  bit          report_seen;
  int          report_wait;
  logic [25:0] report_fields;
  int          report_cursor;
  int          cut_reports;

  // Token driver and monitors
  int          token_cursor;
  bit          token_offered;
  bit          word_held;
  logic [43:0] word_last;
  int          ready_percent;
  int          grant_delay;
  int          done_delay;
  int          valid_percent;
  longint      cycle;
  longint      progress_cycle;
  int          stall_group;
  int          stall_page;
  int          stall_write;
  int          stall_done;
  longint      test_start_cycle;
  longint      first_token_cycle;
  longint      last_report_cycle;
  bit          corrupt;
  bit          released;

  function automatic bit roll(int percent);
    return $urandom_range(99) < percent;
  endfunction

  string       current_name = "setup";
  bit          failed;

  task automatic fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: %s: cycle %0d: %s", current_name, cycle, message);
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    wait (test_ready.size() > 0);
    limit_ns = (20.0 * real'(token_context.size()) + 200000.0) * period_ns;
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f us", limit_ns / 1000.0));
  end

  // Read the vector file
  task automatic read_vectors(string path);
    int file;
    int kind;
    int code;
    int values [10];
    string name;
    logic [31:0] word;
    int word_index;
    int character;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    // Skip the header lines
    forever begin
      character = $fgetc(file);
      if (character != "#") break;
      code = $fgets(line, file);
    end
    code = $ungetc(character, file);

    word_index = 0;
    forever begin
      code = $fscanf(file, "%d", kind);
      if (code != 1 || kind == 0) break;
      case (kind)
        1: begin
          code = $fscanf(file, "%d %d %d %d %d %d %d %s", values[0], values[1], values[2],
                         values[3], values[4], values[5], values[6], name);
          test_ready.push_back(values[1]);
          test_grant_delay.push_back(values[2]);
          test_done_delay.push_back(values[3]);
          test_valid.push_back(values[4]);
          test_reset_at.push_back(values[5]);
          test_rate.push_back(values[6]);
          test_name.push_back(name);
          test_token_first.push_back(token_context.size());
          test_report_first.push_back(report_closed.size());
          test_none_first.push_back(none_request.size());
        end
        2: begin
          code = $fscanf(file, "%d", values[0]);
          none_request.push_back(values[0]);
        end
        3: begin
          code = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d", values[0], values[1], values[2],
                         values[3], values[4], values[5], values[6], values[7], values[8],
                         values[9]);
          if (values[0] < 0 || values[0] >= CONTEXTS) begin
            fail($sformatf("token context %0d in %s, beyond the lane's %0d contexts", values[0], path,
                         CONTEXTS));
            break;
          end
          token_context.push_back(values[0]);
          token_band.push_back(values[1]);
          token_slot.push_back(values[2]);
          token_first.push_back(values[3]);
          token_last.push_back(values[4]);
          token_close.push_back(values[5]);
          token_coef.push_back({18'(values[9]), 18'(values[8]), 18'(values[7]), 18'(values[6])});
        end
        4: begin
          code = $fscanf(file, "%d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                         values[4], values[5]);
          report_closed.push_back(values[0]);
          report_band.push_back(values[1]);
          report_slot.push_back(values[2]);
          report_bits.push_back(values[3]);
          report_word_first.push_back(expected_word.size());
          report_word_count.push_back(values[4]);
          report_early_first.push_back(early_page.size());
          report_early_count.push_back(values[5]);
        end
        5: begin
          code = $fscanf(file, "%h", word);
          if (corrupt && word_index == 1000) word[0] = ~word[0];
          word_index++;
          expected_word.push_back(word);
        end
        6: begin
          code = $fscanf(file, "%d", values[0]);
          early_page.push_back(values[0]);
        end
        9: begin
          test_token_end.push_back(token_context.size());
          test_report_end.push_back(report_closed.size());
          test_none_end.push_back(none_request.size());
        end
        default: begin
          fail($sformatf("bad record kind %0d in %s", kind, path));
          break;
        end
      endcase
    end
    $fclose(file);
  endtask

  // Put every page back and empty the banks
  task automatic clear_models();
    free_pages.delete();
    for (int page = 0; page < 128; page++) begin
      free_pages.push_back(page);
      page_granted[page] = 1'b0;
      page_next_offset[page] = 0;
      page_fresh[page] = 1'b0;
    end
    for (int address = 0; address < 4096; address++) begin
      bank_written[address] = 1'b0;
      bank_accounted[address] = 1'b0;
    end
    queue_addr.delete();
    queue_data.delete();
    flight_addr.delete();
    flight_data.delete();
    flight_arrival.delete();
    request_open = 1'b0;
    request_answered = 1'b0;
    request_count = 0;
    none_given = 0;
    cut_reports = 0;
    report_seen = 1'b0;
    token_offered = 1'b0;
    word_held = 1'b0;
    idle_before = 1'b1;
    valid_before = 1'b0;
  endtask

  // Free a page once its segment is checked
  task automatic release_page(int page);
    for (int offset = 0; offset < 32; offset++) begin
      int address = page * 32 + offset;
      if (bank_written[address] && !bank_accounted[address]) begin
        fail($sformatf("word at %03x written outside its segment", address));
      end
      bank_written[address] = 1'b0;
      bank_accounted[address] = 1'b0;
    end
    page_granted[page] = 1'b0;
    page_next_offset[page] = 0;
    page_fresh[page] = 1'b0;
    free_pages.push_back(page);
  endtask

  function automatic bit early_planned(int index, int page_index);
    int last;

    last = report_early_first[index] + report_early_count[index];
    for (int i = report_early_first[index]; i < last; i++) begin
      if (early_page[i] == page_index) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit none_planned(int test, int request);
    for (int i = test_none_first[test]; i < test_none_end[test]; i++) begin
      if (none_request[i] == request) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check one segment report against the model and the banks
  task automatic check_report(int test);
    int index;
    int expected_count;
    int full_words;
    int page;
    int address;
    logic [31:0] link;

    if (report_cursor >= test_report_end[test]) begin
      fail("report beyond the expected segments");
      return;
    end
    index = report_cursor;
    report_cursor++;
    expected_count = report_word_count[index];
    full_words = report_bits[index] / 32;

    if (done_closed !== report_closed[index][0]) begin
      fail($sformatf("report %0d closed %0b, expected %0d", index, done_closed, report_closed[index]));
    end
    if (done_band !== 3'(report_band[index]) || done_slot !== 2'(report_slot[index])) begin
      fail($sformatf("report %0d band %0d slot %0d, expected %0d %0d", index, done_band,
                     done_slot, report_band[index], report_slot[index]));
    end

    if (done_cut) begin
      $display("  segment %0d cut after %0d of %0d words", index - test_report_first[test],
               done_length, report_closed[index] ? full_words : expected_count);
    end else if (done_closed) begin
      $display("  segment %0d closed after %0d of %0d words", index - test_report_first[test],
               done_length, full_words);
    end

    // Check the length against the words coded
    if (done_cut) begin
      cut_reports++;
      if (done_length % 31 != 0) begin
        fail($sformatf("report %0d cut at length %0d, not at a page end", index, done_length));
      end
      if (report_closed[index] ? done_length > full_words : done_length >= expected_count) begin
        fail($sformatf("report %0d cut with length %0d of %0d", index, done_length, expected_count));
      end
    end else if (report_closed[index]) begin
      if (done_length > full_words || int'(done_length) < full_words - 1) begin
        fail($sformatf("report %0d closed with length %0d, %0d full words coded", index,
                       done_length, full_words));
      end
    end else if (done_length != expected_count) begin
      fail($sformatf("report %0d length %0d, expected %0d", index, done_length, expected_count));
    end

    // A closed segment may hold a page that got no word
    if (done_length == 0) begin
      if (report_closed[index]) begin
        if (done_first_page != 0 && !page_granted[done_first_page]) begin
          fail($sformatf("report %0d names page %0d, which was never granted", index, done_first_page));
        end
      end else if (done_first_page != 0) begin
        fail($sformatf("report %0d has no words but page %0d", index, done_first_page));
      end
      return;
    end

    // Follow the chain and compare every word
    page = done_first_page;
    for (int i = 0; i < done_length; i++) begin
      if (i > 0 && i % 31 == 0) begin
        address = page * 32 + 31;
        if (!bank_written[address]) begin
          fail($sformatf("report %0d: no link in page %0d", index, page));
          return;
        end
        link = bank_word[address];
        bank_accounted[address] = 1'b1;
        if (link[31:7] != 0) fail($sformatf("link word %08x has upper bits set", link));
        release_page(page);
        page = link[6:0];
      end
      if (i % 31 == 0) begin
        if (!page_granted[page]) begin
          fail($sformatf("report %0d: page %0d was never granted", index, page));
          return;
        end
        if (page_owner_slot[page] != done_slot) begin
          fail($sformatf("report %0d: page %0d granted for slot %0d", index, page, page_owner_slot[page]));
        end
      end
      address = page * 32 + i % 31;
      if (!bank_written[address]) begin
        fail($sformatf("report %0d: word %0d missing at %03x", index, i, address));
        return;
      end
      if (bank_word[address] !== expected_word[report_word_first[index] + i]) begin
        fail($sformatf("report %0d: word %0d at %03x is %08x, expected %08x", index, i, address,
                       bank_word[address], expected_word[report_word_first[index] + i]));
      end
      bank_accounted[address] = 1'b1;

      // Check the request for the next page against word 30
      if (i % 31 == 30 && page_fresh[page]) begin
        early_checked++;
        if (page_early[page]) early_seen++;
        if (page_early[page] != early_planned(index, i / 31)) begin
          fail($sformatf("report %0d: page %0d: next page %s while word 30 went out", index, page,
                         page_early[page] ? "asked for" : "not asked for"));
        end
      end
    end
    if (report_closed[index]) bank_accounted[page * 32 + 31] = 1'b1;
    release_page(page);
  endtask

  // Drive the inputs for one cycle
  task automatic drive(int test);
    if (!token_offered) begin
      grp_valid = 1'b0;
      grp_context = 1'($urandom);
      grp_band = 3'($urandom);
      grp_slot = 2'($urandom);
      {grp_first, grp_last, grp_close} = 3'($urandom);
      grp_coef = 72'({$urandom, $urandom, $urandom});
    end
    if (!token_offered && token_cursor < test_token_end[test] && roll(valid_percent)) begin
      grp_valid = 1'b1;
      grp_context = 1'(token_context[token_cursor]);
      grp_band = 3'(token_band[token_cursor]);
      grp_slot = 2'(token_slot[token_cursor]);
      grp_first = token_first[token_cursor][0];
      grp_last = token_last[token_cursor][0];
      grp_close = token_close[token_cursor][0];
      grp_coef = token_coef[token_cursor];
      token_offered = 1'b1;
    end

    page_grant = 1'b0;
    page_none = 1'b0;
    page_number = 7'($urandom);
    if (request_open) begin
      if (request_wait > 0) begin
        request_wait--;
      end else if (none_planned(test, request_number)) begin
        page_none = 1'b1;
      end else if (free_pages.size() == 0) begin
        fail("bench ran out of pages");
      end else begin
        page_grant = 1'b1;
        page_number = 7'(free_pages[0]);
      end
    end

    wr_ready = queue_addr.size() < QUEUE_DEPTH && roll(ready_percent);
    wr_idle = idle_before;

    done_ready = 1'b0;
    if (report_seen) begin
      if (report_wait > 0) report_wait--;
      else done_ready = 1'b1;
    end
  endtask

  // Sample the outputs and apply the transfers of this cycle
  task automatic sample(int test);
    logic [25:0] fields;
    int page;

    if ($isunknown({grp_ready, page_req, page_slot, wr_valid, wr_addr, wr_data, done_valid,
                    done_slot, done_band, done_first_page, done_length, done_cut, done_closed,
                    scan_out})) begin
      fail("an output is unknown");
    end
    idle_before = queue_addr.size() == 0 && flight_addr.size() == 0;

    // Count stalls on each handshake
    if (grp_valid && !grp_ready) stall_group++;
    if (page_req && !page_grant && !page_none) stall_page++;
    if (wr_valid && !wr_ready) stall_write++;
    if (done_valid && !done_ready) stall_done++;
    if ((grp_valid && grp_ready) || (wr_valid && wr_ready) || (done_valid && done_ready)
        || page_grant || page_none) begin
      progress_cycle = cycle;
    end

    // Note the page request as a new word 30 reaches the head of the queue
    if (wr_valid && !valid_before && wr_addr[4:0] == 5'd30) begin
      page_fresh[wr_addr[11:5]] = 1'b1;
      page_early[wr_addr[11:5]] = page_req;
    end
    valid_before = wr_valid;

    // Token transfer
    if (grp_valid && grp_ready) begin
      if (done_valid) fail("token taken while a report waits");
      if (first_token_cycle < 0) first_token_cycle = cycle;
      token_cursor++;
      token_offered = 1'b0;
    end

    // Page requests and answers
    if (request_answered && page_req) fail("page_req still high after its answer");
    request_answered = 1'b0;
    if (request_open) begin
      if (!page_req || page_slot !== request_slot) fail("page_req or page_slot changed before the answer");
      if (page_grant) begin
        page = free_pages.pop_front();
        page_granted[page] = 1'b1;
        page_owner_slot[page] = request_slot;
        page_next_offset[page] = 0;
        request_open = 1'b0;
        request_answered = 1'b1;
      end else if (page_none) begin
        none_given++;
        request_open = 1'b0;
        request_answered = 1'b1;
      end
    end else if (page_req && !request_answered) begin
      request_open = 1'b1;
      request_wait = $urandom_range(grant_delay);
      request_number = request_count;
      request_slot = page_slot;
      request_count++;
    end

    // Word transfer into the crossbar queue
    if (word_held && (!wr_valid || {wr_addr, wr_data} !== word_last)) begin
      fail("wr_addr or wr_data changed before wr_ready");
    end
    word_held = wr_valid && !wr_ready;
    word_last = {wr_addr, wr_data};
    if (wr_valid && wr_ready) begin
      page = wr_addr[11:5];
      if (done_valid) fail("word written while a report waits");
      if (!page_granted[page]) begin
        fail($sformatf("word to %03x in a page not granted", wr_addr));
      end else if (wr_addr[4:0] == 5'd31) begin
        if (page_next_offset[page] != 31) fail($sformatf("link into page %0d before it is full", page));
        if (wr_data[31:7] != 0 || !page_granted[wr_data[6:0]]) fail($sformatf("bad link word %08x", wr_data));
        page_next_offset[page] = 32;
      end else if (int'(wr_addr[4:0]) != page_next_offset[page]) begin
        fail($sformatf("word to %03x, expected offset %0d", wr_addr, page_next_offset[page]));
      end else begin
        page_next_offset[page]++;
      end
      queue_addr.push_back(wr_addr);
      queue_data.push_back(wr_data);
    end

    // Words move from the queue to the banks
    while (flight_arrival.size() > 0 && flight_arrival[0] <= cycle) begin
      bank_word[flight_addr[0]] = flight_data[0];
      bank_written[flight_addr[0]] = 1'b1;
      void'(flight_addr.pop_front());
      void'(flight_data.pop_front());
      void'(flight_arrival.pop_front());
    end
    if (queue_addr.size() > 0 && roll(70)) begin
      flight_addr.push_back(queue_addr.pop_front());
      flight_data.push_back(queue_data.pop_front());
      flight_arrival.push_back(int'(cycle) + 2);
    end

    // Segment reports
    fields = {done_slot, done_band, done_first_page, done_length, done_cut, done_closed};
    if (done_valid) begin
      if (!idle_before) fail("report before every word reached its bank");
      if (!report_seen) begin
        report_seen = 1'b1;
        report_wait = $urandom_range(done_delay);
        report_fields = fields;
      end else if (fields !== report_fields) begin
        fail("report changed while waiting");
      end
      if (done_ready) begin
        check_report(test);
        report_seen = 1'b0;
        last_report_cycle = cycle;
      end
    end else if (report_seen) begin
      fail("done_valid fell before done_ready");
      report_seen = 1'b0;
    end
  endtask

  task automatic step(int test);
    if (released) begin
      released = 1'b0;
    end else begin
      @(negedge clk);
      cycle++;
    end
    drive(test);
    #1ns;
    sample(test);
  endtask

  // Reset the lane and check its outputs in reset
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    grp_valid = 1'b0;
    page_grant = 1'b0;
    page_none = 1'b0;
    done_ready = 1'b0;
    wr_ready = 1'b0;
    wr_idle = 1'b1;
    #1ns;
    repeat (3) begin
      if ($isunknown({grp_ready, page_req, wr_valid, done_valid}) || grp_ready || page_req
          || wr_valid || done_valid) begin
        fail("lane offers or takes a transfer in reset");
      end
      @(negedge clk);
      cycle++;
    end

    // Release the reset in the cycle that drives the next test's first token
    rst_n = 1'b1;
    released = 1'b1;
  endtask

  // Run one test to its last report
  task automatic run_test(int test);
    int tokens;
    int reports;
    int unused_pages;
    int closed_segments;
    real rate;

    clear_models();
    current_name = test_name[test];
    ready_percent = test_ready[test];
    grant_delay = test_grant_delay[test];
    done_delay = test_done_delay[test];
    valid_percent = test_valid[test];
    token_cursor = test_token_first[test];
    report_cursor = test_report_first[test];
    tokens = test_token_end[test] - test_token_first[test];
    reports = test_report_end[test] - test_report_first[test];
    test_start_cycle = cycle;
    progress_cycle = cycle;
    first_token_cycle = -1;
    early_checked = 0;
    early_seen = 0;
    stall_group = 0;
    stall_page = 0;
    stall_write = 0;
    stall_done = 0;
    $display("test %0d %s: %0d tokens, %0d segments, ready %0d%%, grant delay %0d, report delay %0d",
             test, current_name, tokens, reports, ready_percent, grant_delay, done_delay);

    while (report_cursor < test_report_end[test] || token_cursor < test_token_end[test]) begin
      step(test);
      if (test_reset_at[test] > 0 && cycle - test_start_cycle == test_reset_at[test]) begin
        $display("  reset after %0d cycles, %0d of %0d tokens taken", test_reset_at[test],
                 token_cursor - test_token_first[test], tokens);
        apply_reset();
        clear_models();
        return;
      end
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles with %0d tokens and %0d reports left", STALL_LIMIT,
                       test_token_end[test] - token_cursor, test_report_end[test] - report_cursor));
        return;
      end
      if (failed) return;
    end

    // Let the lane settle and check that nothing is left over
    repeat (8) step(test);
    if (none_given != cut_reports) begin
      fail($sformatf("%0d pages refused but %0d segments cut", none_given, cut_reports));
    end
    // Only a closed segment may leave a page without words
    unused_pages = 0;
    closed_segments = 0;
    for (int index = test_report_first[test]; index < test_report_end[test]; index++) begin
      closed_segments += report_closed[index];
    end
    for (int page = 0; page < 128; page++) begin
      if (page_granted[page]) begin
        unused_pages++;
        release_page(page);
      end
    end
    if (unused_pages > closed_segments) begin
      fail($sformatf("%0d pages granted but in no segment, %0d segments closed", unused_pages,
                     closed_segments));
    end
    if (wr_valid || page_req || done_valid) fail("lane still busy after its last report");
    // Check the rate against the test's floor, in coefficients per thousand cycles
    if (test_rate[test] > 0) begin
      rate = real'(4 * tokens) / real'(last_report_cycle - first_token_cycle + 1);
      $display("  rate: %0d coefficients in %0d cycles, %0.3f per cycle, floor %0.3f", 4 * tokens,
               last_report_cycle - first_token_cycle + 1, rate, real'(test_rate[test]) / 1000.0);
      if (rate * 1000.0 < real'(test_rate[test])) begin
        fail($sformatf("rate %0.3f coefficients per cycle, below %0.3f", rate,
                       real'(test_rate[test]) / 1000.0));
      end
    end
    $display("  stalled cycles: group %0d, page %0d, write %0d, report %0d", stall_group, stall_page,
             stall_write, stall_done);
    $display("  done after %0d cycles, %0d pages refused, %0d of %0d page changes asked early",
             cycle - test_start_cycle, none_given, early_seen, early_checked);
  endtask

  initial begin
    string path;
    int seed;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/lane/mixed.txt";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    corrupt = $test$plusargs("corrupt");
    read_vectors(path);
    $display("coder lane bench: %0d tests, %0d tokens, %0d expected words%s", test_ready.size(),
             token_context.size(), expected_word.size(), corrupt ? ", one word corrupted" : "");

    cycle = 0;
    rst_n = 1'b0;
    grp_valid = 1'b0;
    grp_context = '0;
    grp_band = '0;
    grp_slot = '0;
    grp_first = 1'b0;
    grp_last = 1'b0;
    grp_close = 1'b0;
    grp_coef = '0;
    page_grant = 1'b0;
    page_none = 1'b0;
    page_number = '0;
    wr_ready = 1'b0;
    wr_idle = 1'b1;
    done_ready = 1'b0;
    apply_reset();

    for (int test = 0; test < test_ready.size() && !failed; test++) begin
      run_test(test);
    end

    if (!failed) begin
      $display("coder lane bench: %0d tests, %0d cycles", test_ready.size(), cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
