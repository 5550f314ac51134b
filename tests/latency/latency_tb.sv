// Bank read latency probe

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N_LANES = 4;
  localparam int READ_PAGE = 5;
  localparam int ROUNDS = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // Lanes
  logic [N_LANES-1:0]       wr_valid = '0;
  logic [N_LANES-1:0]       wr_ready;
  logic [N_LANES-1:0][11:0] wr_addr = '0;
  logic [N_LANES-1:0][31:0] wr_data = '0;
  logic [N_LANES-1:0]       wr_idle;

  // Reader side
  logic              head_valid = 1'b0;
  logic [6:0][6:0]   head_first_page = '0;
  logic [6:0][11:0]  head_length = '0;
  logic              free_valid;
  logic [6:0]        free_page;
  logic              release_valid;
  logic              rd_valid;
  logic [11:0]       rd_addr;
  logic              rd_data_valid;
  logic [31:0]       rd_data;
  logic              hdr_valid;
  logic              data_valid;
  logic [31:0]       data_word;

  // Stations
  logic [7:0]        bank_req_valid;
  logic [7:0]        bank_req_write;
  logic [7:0][8:0]   bank_req_addr;
  logic [7:0][31:0]  bank_req_wdata;
  logic [7:0]        bank_rdata_valid;
  logic [7:0][31:0]  bank_rdata;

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

  reorder_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_frame_no  (16'd0),
    .head_index     (10'd0),
    .head_width     (11'd64),
    .head_height    (13'd4),
    .head_truncated (1'b0),
    .head_first_page(head_first_page),
    .head_length    (head_length),
    .head_cut       (7'd0),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .release_valid  (release_valid),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (1'b1),
    .hdr_frame_no   (),
    .hdr_index      (),
    .hdr_width      (),
    .hdr_height     (),
    .hdr_truncated  (),
    .hdr_length     (),
    .hdr_cut        (),
    .data_valid     (data_valid),
    .data_ready     (1'b1),
    .data_word      (data_word)
  );

  function automatic logic [31:0] pattern(input logic [11:0] addr);
    return {8'hA5, 12'h000, addr} ^ {addr, 20'h5C3E1};
  endfunction

  // Cycle count and launch records
  int edge_count = 0;
  int expect_cycles = 5;
  int errors = 0;
  int launch_edge[$];
  logic [11:0] launch_addr[$];
  int worst[8];
  int best[8];
  int reads[8];
  int contended[8];
  int returned_words = 0;
  logic capture_due = 1'b0;
  logic [1:0] capture_entry;
  logic [11:0] capture_addr;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Measure each read from launch to capture
  always @(posedge clk) begin
    if (rst_n) begin
      if (capture_due && u_reader.buffer[capture_entry] !== pattern(capture_addr)) begin
        $display("FAIL reader register did not capture at edge %0d", edge_count - 1);
        errors++;
      end
      capture_due <= 1'b0;
      if (rd_valid) begin
        launch_edge.push_back(edge_count - 1);
        launch_addr.push_back(rd_addr);
      end
      if (u_crossbar.reader_hit != '0) begin
        for (int bank = 0; bank < 8; bank++) begin
          if (u_crossbar.reader_hit[bank] && u_crossbar.bank_request[bank] != '0) contended[bank]++;
        end
      end
      if (rd_data_valid) begin
        if (launch_edge.size() == 0) begin
          $display("FAIL read data without a read at edge %0d", edge_count);
          errors++;
        end else begin
          int cycles;
          int bank;
          logic [11:0] addr;
          cycles = edge_count - launch_edge.pop_front();
          addr = launch_addr.pop_front();
          bank = int'(addr[2:0]);
          if (cycles > worst[bank]) worst[bank] = cycles;
          if (cycles < best[bank]) best[bank] = cycles;
          reads[bank]++;
          if (rd_data !== pattern(addr)) begin
            $display("FAIL read of %03h returned %08h, expected %08h", addr, rd_data, pattern(addr));
            errors++;
          end
          capture_due <= 1'b1;
          capture_entry <= u_reader.write_pointer;
          capture_addr <= addr;
        end
      end
      if (data_valid) returned_words++;
    end
  end

  // Write one word through a lane queue
  task automatic lane_write(input int lane, input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk);
    wr_valid[lane] = 1'b1;
    wr_addr[lane] = addr;
    wr_data[lane] = data;
    do @(posedge clk); while (!wr_ready[lane]);
    @(negedge clk);
    wr_valid[lane] = 1'b0;
  endtask

  // Keep the lanes busy on their own pages
  logic contend = 1'b0;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : gen_traffic
    initial begin
      int word;
      word = lane;
      forever begin
        wait (contend);
        while (contend) begin
          @(negedge clk);
          wr_valid[lane] = 1'b1;
          wr_addr[lane] = 12'((20 + lane) * 32 + word);
          wr_data[lane] = pattern(12'((20 + lane) * 32 + word));
          @(posedge clk);
          if (wr_ready[lane]) word = $urandom_range(0, 30);
        end
        @(negedge clk);
        wr_valid[lane] = 1'b0;
      end
    end
  end

  // Read the page as one segment
  task automatic read_segment();
    @(negedge clk);
    head_first_page[0] = 7'(READ_PAGE);
    head_length[0] = 12'd8;
    head_valid = 1'b1;
    do @(posedge clk); while (!release_valid);
    @(negedge clk);
    head_valid = 1'b0;
    repeat (3) @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("expect_cycles=%d", expect_cycles));
    for (int bank = 0; bank < 8; bank++) begin
      worst[bank] = 0;
      best[bank] = 1000;
      reads[bank] = 0;
      contended[bank] = 0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    $display("latency: writing page %0d through lane 0", READ_PAGE);
    for (int word = 0; word < 8; word++) begin
      lane_write(0, 12'(READ_PAGE * 32 + word), pattern(12'(READ_PAGE * 32 + word)));
    end
    wait (wr_idle == '1);

    $display("latency: reading each bank with the lanes quiet");
    read_segment();

    $display("latency: reading each bank %0d times with four lanes writing", ROUNDS);
    contend = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      read_segment();
    end
    contend = 1'b0;
    repeat (10) @(posedge clk);

    for (int bank = 0; bank < 8; bank++) begin
      $display("LATENCY bank=%0d cycles=%0d", bank, worst[bank]);
      $display("  reads %0d, fastest %0d cycles, %0d with a lane on the bank", reads[bank], best[bank], contended[bank]);
      if (reads[bank] != ROUNDS + 1) begin
        $display("FAIL bank %0d saw %0d reads, expected %0d", bank, reads[bank], ROUNDS + 1);
        errors++;
      end
      if (worst[bank] != expect_cycles || best[bank] != expect_cycles) begin
        $display("FAIL bank %0d latency %0d to %0d cycles, expected %0d", bank, best[bank], worst[bank], expect_cycles);
        errors++;
      end
      if (worst[bank] > 5) begin
        $display("FAIL bank %0d exceeds 5 cycles", bank);
        errors++;
      end
      if (worst[bank] != worst[0]) begin
        $display("FAIL banks differ in latency");
        errors++;
      end
      if (contended[bank] == 0) begin
        $display("FAIL bank %0d never met a lane write", bank);
        errors++;
      end
    end
    if (returned_words != 8 * (ROUNDS + 1)) begin
      $display("FAIL framer saw %0d words, expected %0d", returned_words, 8 * (ROUNDS + 1));
      errors++;
    end
    if (errors == 0) $display("PASS latency");
    else $display("FAIL latency, %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL latency, watchdog");
    $finish;
  end

endmodule
