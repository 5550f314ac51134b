`timescale 1ns/1ps
// Pixel bus driver

module pixel_driver #(
  parameter int IMAGE_WORDS = 65536,
  parameter int MAX_ROWS = 4160
) (
  input  logic        pix_clk,
  input  logic        abort,
  output logic [13:0] pix_data,
  output logic        pix_line,
  output logic        pix_frame,
  output logic        pix_pkt
);

  localparam realtime DRIVE_DELAY = 2.0;

  logic [15:0] image [IMAGE_WORDS];
  logic [16:0] row_length [MAX_ROWS];
  int          rows_loaded = 0;
  realtime     row_time [MAX_ROWS];
  int          row_count = 0;
  int          samples_sent = 0;
  realtime     first_sample_time = 0.0;
  bit          from_current_edge = 1'b0;

  initial begin
    pix_data = '0;
    pix_line = 1'b0;
    pix_frame = 1'b0;
    pix_pkt = 1'b0;
    for (int i = 0; i < IMAGE_WORDS; i++) image[i] = '0;
    for (int i = 0; i < MAX_ROWS; i++) row_time[i] = 0.0;
    for (int i = 0; i < MAX_ROWS; i++) row_length[i] = 17'h10000;
  end

  // Load samples at a word offset
  task automatic load_image(input string file, input int base);
    $readmemh(file, image, base);
    $display("[%t] pixel driver: %s loaded at word %0d", $realtime, file, base);
  endtask

  // Load the sample count of every row
  task automatic load_rows(input string file);
    for (int i = 0; i < MAX_ROWS; i++) row_length[i] = 17'h10000;
    $readmemh(file, row_length);
    rows_loaded = 0;
    while (rows_loaded < MAX_ROWS && !row_length[rows_loaded][16]) rows_loaded++;
    if (rows_loaded == 0) begin
      $display("BENCH FAIL: pixel driver: no rows in %s", file);
      $finish;
    end
  endtask

  // Word offset of a loaded row
  function automatic int row_offset(input int row);
    int offset;
    offset = 0;
    for (int i = 0; i < row && i < rows_loaded; i++) offset += int'(row_length[i]);
    return offset;
  endfunction

  // Step to the next drive point, 2 ns after the rising edge
  task automatic step();
    if (from_current_edge) from_current_edge = 1'b0;
    else @(posedge pix_clk);
    #(DRIVE_DELAY);
  endtask

  // Drive the next cycle from the rising edge just seen
  task automatic start_at_current_edge();
    from_current_edge = 1'b1;
  endtask

  // Drop everything after an abort
  task automatic release_bus();
    pix_line = 1'b0;
    pix_pkt = 1'b0;
    pix_frame = 1'b0;
    pix_data = '0;
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      step();
      if (abort) begin
        release_bus();
        return;
      end
      pix_line = 1'b0;
      pix_pkt = 1'b0;
      pix_data = 14'($urandom);
    end
  endtask

  task automatic frame_begin();
    step();
    if (abort) begin
      release_bus();
      return;
    end
    pix_frame = 1'b1;
    pix_line = 1'b0;
    pix_pkt = 1'b0;
    row_count = 0;
  endtask

  task automatic frame_end();
    step();
    if (abort) begin
      release_bus();
      return;
    end
    pix_frame = 1'b0;
    pix_line = 1'b0;
    pix_pkt = 1'b0;
  endtask

  // Send one row of count samples from word base
  task automatic send_row(input int base, input int count);
    for (int i = 0; i < count; i++) begin
      step();
      if (abort) begin
        release_bus();
        return;
      end
      if (i == 0 && row_count < MAX_ROWS) row_time[row_count] = $realtime;
      if (samples_sent == 0) first_sample_time = $realtime;
      pix_line = 1'b1;
      pix_pkt = 1'b0;
      pix_data = image[(base + i) % IMAGE_WORDS][13:0];
      samples_sent++;
    end
    row_count++;
  endtask

  // Send loaded rows with the bus idle for gap cycles after each row
  task automatic send_rows(input int base, input int first_row, input int rows, input int gap);
    int offset;
    offset = base + row_offset(first_row);
    for (int row = first_row; row < first_row + rows && row < rows_loaded; row++) begin
      send_row(offset, int'(row_length[row]));
      offset += int'(row_length[row]);
      idle(gap);
      if (abort) return;
    end
  endtask

  // Send a configuration packet: cycles words with pix_pkt high
  // line_at pulses pix_line in that word, frame_at toggles pix_frame there.
  task automatic send_packet(input logic [15:0][13:0] words, input int count,
                             input int line_at, input int frame_at);
    for (int i = 0; i < count; i++) begin
      step();
      if (abort) begin
        release_bus();
        return;
      end
      pix_pkt = 1'b1;
      pix_data = words[i];
      pix_line = (i == line_at);
      if (i == frame_at) pix_frame = !pix_frame;
    end
    step();
    pix_pkt = 1'b0;
    pix_line = 1'b0;
    pix_data = 14'($urandom);
  endtask

endmodule
