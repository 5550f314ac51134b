// Bank read latency probe on the chip netlist

module latency_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 8.695;
  localparam real PIX_PERIOD = 12.5;
  localparam real LINK_PERIOD = 10.0;
  localparam int ROW_GAP = 8;

  // Run settings
  int limit = 5;
  int width = 1024;
  int height = 24;
  real watchdog_us = 1000.0;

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
    .scan_out  (),
    .stat_alarm(),
    .stat_error(),
    .stat_busy ()
  );

  initial forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #(1.3);
    forever #(PIX_PERIOD / 2.0) pix_clk = !pix_clk;
  end

  initial begin
    #(2.7);
    forever #(LINK_PERIOD / 2.0) link_clk = !link_clk;
  end

  // Probes on the reader's registers and the bank macros' pins
  logic            probe_valid;
  logic            probe_link;
  logic [11:0]     probe_addr;
  logic [1:0]      probe_write_pointer;
  logic [127:0]    probe_buffer;
  logic            probe_link_known;
  logic [6:0]      probe_link_page;
  logic [7:0]      sram_clk;
  logic [7:0]      sram_men;
  logic [7:0]      sram_wen;
  logic [7:0][8:0] sram_addr;
  logic [7:0][31:0] sram_din;

  `include "latency_probes.svh"

  // Bank contents from the writes at the macro pins
  logic [31:0] memory[8][int];
  int          last_write[8];
  int          edge_count = 0;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    always @(posedge sram_clk[bank]) begin
      if (sram_men[bank] === 1'b1 && sram_wen[bank] === 1'b1) begin
        memory[bank][int'(sram_addr[bank])] = sram_din[bank];
        last_write[bank] = edge_count;
      end
    end
  end

  // Reads in flight, oldest first
  typedef struct {
    int          launch;
    logic [11:0] addr;
    logic [31:0] expected;
  } read_t;

  read_t data_reads[$];
  read_t link_reads[$];

  int errors = 0;
  int worst[8];
  int best[8];
  int reads[8];
  int near_write[8];
  int link_timed = 0;
  int precincts = 0;
  logic [1:0] previous_pointer;
  logic       previous_known;

  function automatic logic [31:0] expected_word(input logic [11:0] addr);
    if (!memory[addr[2:0]].exists(int'(addr[11:3]))) return 'x;
    return memory[addr[2:0]][int'(addr[11:3])];
  endfunction

  // Time one returned read
  task automatic record(input read_t read, input logic [31:0] captured, input int compared_bits);
    int cycles;
    int bank;
    cycles = edge_count - read.launch;
    bank = int'(read.addr[2:0]);
    if (compared_bits == 7 ? captured[6:0] !== read.expected[6:0] : captured !== read.expected) begin
      if (errors < 10) begin
        $display("latency: read of %03h launched at edge %0d captured %08h at edge %0d, expected %08h",
                 read.addr, read.launch, captured, edge_count, read.expected);
      end
      errors++;
    end
    if (cycles > worst[bank]) worst[bank] = cycles;
    if (cycles < best[bank]) best[bank] = cycles;
    reads[bank]++;
    if (edge_count - last_write[bank] <= cycles) near_write[bank]++;
  endtask

  // Sample the registers just after each core clock edge
  always @(posedge core_clk) begin
    #(1.0);
    edge_count++;
    if (rst_n) begin

      // Launch: the reader's request register took a read at this edge
      if (probe_valid === 1'b1) begin
        read_t read;
        read.launch = edge_count;
        read.addr = probe_addr;
        read.expected = expected_word(probe_addr);
        if ($isunknown(probe_addr)) begin
          $display("latency: read launched with an unknown address at edge %0d", edge_count);
          errors++;
        end
        if (probe_link === 1'b1) link_reads.push_back(read);
        else data_reads.push_back(read);
      end

      // Capture: a data word went into the return buffer at this edge
      if (probe_write_pointer !== previous_pointer) begin
        if (data_reads.size() == 0) begin
          $display("latency: return buffer written without a read at edge %0d", edge_count);
          errors++;
        end else begin
          record(data_reads.pop_front(), probe_buffer[int'(previous_pointer) * 32 +: 32], 32);
        end
      end

      // Capture: the next page number arrived at this edge
      if (probe_link_known === 1'b1 && previous_known !== 1'b1) begin
        if (link_reads.size() == 0) begin
          $display("latency: link register loaded without a read at edge %0d", edge_count);
          errors++;
        end else begin
          record(link_reads.pop_front(), {25'd0, probe_link_page}, 7);
          link_timed++;
        end
      end
    end
    previous_pointer = probe_write_pointer;
    previous_known = probe_link_known;
  end

  // Precinct packets on the link, counted at their end
  logic first_word = 1'b1;
  logic in_precinct = 1'b0;
  always @(posedge link_fclk) begin
    if (link_valid === 1'b1) begin
      if (first_word && link_data === 16'hE7D1) in_precinct = 1'b1;
      first_word = 1'b0;
    end
    if (link_frame !== 1'b1) begin
      if (in_precinct) precincts++;
      in_precinct = 1'b0;
      first_word = 1'b1;
    end
  end

  // Pixel bus, driven 2 ns after the rising edge
  task automatic step();
    @(posedge pix_clk);
    #(2.0);
  endtask

  task automatic send_settings();
    logic [7:0][13:0] words;
    words = '0;
    words[0] = {10'h1E5, 4'b0001};
    words[1] = 14'(width);
    words[2] = 14'(height);
    words[3] = 14'd8;
    words[4] = 14'd16;
    words[7] = 14'h3FFF;
    for (int i = 0; i < 7; i++) words[7] ^= words[i];
    for (int i = 0; i < 8; i++) begin
      step();
      pix_pkt = 1'b1;
      pix_data = words[i];
    end
    step();
    pix_pkt = 1'b0;
    pix_data = '0;
    repeat (ROW_GAP) step();
  endtask

  // Full-range noise frame
  task automatic send_frame();
    logic [15:0] noise;
    noise = 16'hB5E3;
    step();
    pix_frame = 1'b1;
    repeat (ROW_GAP) step();
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        step();
        noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
        pix_line = 1'b1;
        pix_data = noise[13:0];
      end
      step();
      pix_line = 1'b0;
      pix_data = '0;
      repeat (ROW_GAP - 1) step();
    end
    step();
    pix_frame = 1'b0;
  endtask

  initial begin
    int failed;

    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("limit=%d", limit));
    for (int bank = 0; bank < 8; bank++) begin
      worst[bank] = 0;
      best[bank] = 1000;
      reads[bank] = 0;
      near_write[bank] = 0;
      last_write[bank] = -1000;
    end

    #(5.0);
    rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    repeat (10) step();

    $display("latency: settings %0d x %0d, then one noise frame", width, height);
    send_settings();
    send_frame();
    $display("latency: frame sent at %0.0f ns, waiting for %0d precinct packets", $realtime, height / 4);
    wait (precincts == height / 4);
    repeat (20) @(posedge core_clk);
    #(2.0);

    // Judge every bank
    failed = 0;
    for (int bank = 0; bank < 8; bank++) begin
      if (reads[bank] == 0) begin
        $display("latency: bank %0d was never read", bank);
        failed++;
        continue;
      end
      $display("LATENCY bank=%0d cycles=%0d", bank, worst[bank]);
      $display("  reads %0d, fastest %0d cycles, %0d while a lane wrote to the bank", reads[bank],
               best[bank], near_write[bank]);
      if (worst[bank] > limit) begin
        $display("latency: bank %0d takes more than %0d cycles", bank, limit);
        failed++;
      end
      if (best[bank] != worst[bank]) begin
        $display("latency: bank %0d varies from %0d to %0d cycles", bank, best[bank], worst[bank]);
        failed++;
      end
      if (worst[bank] != worst[0]) begin
        $display("latency: bank %0d differs from bank 0", bank);
        failed++;
      end
    end
    $display("latency: %0d link reads among them, %0d reads still in flight", link_timed,
             data_reads.size() + link_reads.size());
    foreach (data_reads[i]) $display("latency: data read of %03h from edge %0d never returned", data_reads[i].addr, data_reads[i].launch);
    foreach (link_reads[i]) $display("latency: link read of %03h from edge %0d never returned", link_reads[i].addr, link_reads[i].launch);
    if (data_reads.size() + link_reads.size() != 0) failed++;
    if (errors > 0) begin
      $display("latency: %0d reads returned the wrong word or could not be matched", errors);
      failed++;
    end
    if (failed == 0) begin
      $display("PASS latency_netlist");
    end else begin
      $display("FAIL latency_netlist");
      $error("bank read latency failed");
    end
    $finish;
  end

  initial begin
    #(watchdog_us * 1000.0);
    $display("FAIL latency_netlist: watchdog after %0.0f us, %0d precinct packets seen", watchdog_us, precincts);
    $error("bank read latency failed");
    $finish;
  end

endmodule
