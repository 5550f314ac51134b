// Pixel receiver

module pixel_receiver (
  // Pixel bus
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic [13:0] pix_data,
  input  logic        pix_line,
  input  logic        pix_frame,
  input  logic        pix_pkt,

  input  logic        clk,
  input  logic        rst_n,

  // Tokens to the level-1 lifting
  output logic        px_valid,
  output logic [1:0]  px_kind,
  output logic [13:0] px_sample,
  output logic [9:0]  px_col,
  output logic [11:0] px_row,
  output logic [10:0] px_width,
  output logic [12:0] px_height,
  output logic [15:0] px_frame_no,

  // Settings in force
  output logic [10:0] cfg_width,
  output logic [12:0] cfg_height,
  output logic [7:0]  cfg_alarm_thr,
  output logic [7:0]  cfg_clear_thr,

  // Events for the status logic
  output logic        ev_frame_start,
  output logic        ev_frame_end,
  output logic        ev_bad_packet,
  output logic        ev_truncated,
  output logic        ev_discarded,
  output logic        lost_add_valid,
  output logic [23:0] lost_add,
  output logic        cfg_clear,
  output logic        cfg_status_req,
  output logic        frame_active
);

  // Entry tags
  localparam logic [1:0] TAG_CONTROL = 2'd0;
  localparam logic [1:0] TAG_SAMPLE = 2'd1;
  localparam logic [1:0] TAG_START = 2'd2;
  localparam logic [1:0] TAG_WORD = 2'd3;

  // Flags of a control entry
  localparam int FLAG_ROW_END = 0;
  localparam int FLAG_FRAME_END = 1;
  localparam int FLAG_FRAME_START = 2;
  localparam int FLAG_PACKET_END = 3;
  localparam int FLAG_WORD_LOST = 4;

  // Token kinds
  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_TRUNCATED = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  logic [13:0] pad_data;
  logic        pad_line;
  logic        pad_frame;
  logic        pad_pkt;
  logic        frame_before;
  logic        pkt_before;
  logic        frame_armed;
  logic        pkt_armed;
  logic        frame_open;
  logic        pkt_open;
  logic        row_open_pixel;
  logic        frame_rise;
  logic        frame_fall;
  logic        sample_now;
  logic        row_end_pixel;
  logic        pkt_rise;
  logic        pkt_fall;
  logic        word_now;
  logic        word_lost_pixel;
  logic        write_valid;
  logic        write_ready;
  logic [15:0] write_entry;

  logic        head_valid;
  logic        head_ready;
  logic [15:0] head_entry;
  logic [1:0]  head_tag;
  logic [13:0] head_payload;
  logic        start_issued;
  logic        head_control;
  logic        head_start;
  logic        head_sample;
  logic        head_word;
  logic        row_open;
  logic        row_end;
  logic        frame_end;
  logic        frame_start;
  logic        packet_end;
  logic        word_lost;
  logic [10:0] next_width;
  logic [12:0] next_height;
  logic [7:0]  next_alarm_thr;
  logic [7:0]  next_clear_thr;

  logic        frame_in;
  logic        frame_cut;
  logic        frame_counted;
  logic [12:0] rows_done;
  logic [10:0] column;
  logic        frame_taking;
  logic        frame_live;
  logic        row_full;
  logic        row_complete;
  logic        row_short;
  logic        frame_done;
  logic        frame_short;
  logic        truncate;
  logic        keep_sample;
  logic        lose_sample;
  logic [2:0]  truncate_pending;
  logic [12:0] truncate_rows;
  logic [6:0]  truncate_width;
  logic [15:0] product_low;
  logic [16:0] product_high;
  logic [19:0] truncate_samples;

  // Capture the pads in the first flops
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pad_data <= '0;
      pad_line <= 1'b0;
      pad_frame <= 1'b0;
      pad_pkt <= 1'b0;
    end else begin
      pad_data <= pix_data;
      pad_line <= pix_line;
      pad_frame <= pix_frame;
      pad_pkt <= pix_pkt;
    end
  end

  // Find the edges
  // An edge counts only after a low level seen while the FIFO takes entries,
  // which it does only with both domains out of reset.
  assign frame_rise = pad_frame && !frame_before && frame_armed;
  assign frame_fall = frame_open && !pad_frame;
  assign sample_now = pad_frame && pad_line && !pad_pkt && (frame_open || frame_rise);
  assign row_end_pixel = row_open_pixel && !sample_now;
  assign pkt_rise = pad_pkt && !pkt_before && pkt_armed;
  assign pkt_fall = pkt_open && !pad_pkt;
  assign word_now = pad_pkt && (pkt_open || pkt_rise);
  assign word_lost_pixel = word_now && (pad_line || pad_frame != frame_before);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_before <= 1'b0;
      pkt_before <= 1'b0;
      frame_armed <= 1'b0;
      pkt_armed <= 1'b0;
      frame_open <= 1'b0;
      pkt_open <= 1'b0;
      row_open_pixel <= 1'b0;
    end else begin
      frame_before <= pad_frame;
      pkt_before <= pad_pkt;
      frame_armed <= frame_armed || (!pad_frame && write_ready);
      pkt_armed <= pkt_armed || (!pad_pkt && write_ready);
      frame_open <= pad_frame && (frame_open || frame_rise);
      pkt_open <= pad_pkt && (pkt_open || pkt_rise);
      row_open_pixel <= sample_now;
    end
  end

  // Build one entry per pixel cycle
  // A good packet word that ends a row carries the row end unmarked: the core
  // side knows that its row is open. A sample that ends a packet likewise.
  always_comb begin
    write_valid = 1'b1;
    if (sample_now) begin
      write_entry = {frame_rise ? TAG_START : TAG_SAMPLE, pad_data};
    end else if (word_now && !word_lost_pixel) begin
      write_entry = {TAG_WORD, pad_data};
    end else begin
      write_entry = {TAG_CONTROL, 9'd0, word_lost_pixel, pkt_fall, frame_rise, frame_fall, row_end_pixel};
      write_valid = word_lost_pixel || pkt_fall || frame_rise || frame_fall || row_end_pixel;
    end
  end

  // Cross into the core domain
  async_fifo #(
    .WIDTH     (16),
    .DEPTH_LOG2(4)
  ) u_fifo (
    .wr_clk  (pix_clk),
    .wr_rst_n(pix_rst_n),
    .wr_valid(write_valid),
    .wr_ready(write_ready),
    .wr_data (write_entry),
    .rd_clk  (clk),
    .rd_rst_n(rst_n),
    .rd_valid(head_valid),
    .rd_ready(head_ready),
    .rd_data (head_entry)
  );

  // Decode the head entry
  // A frame start with a sample takes two cycles: the start token, then the sample.
  assign head_tag = head_entry[15:14];
  assign head_payload = head_entry[13:0];
  assign head_ready = !(head_tag == TAG_START && !start_issued);
  assign head_control = head_valid && head_tag == TAG_CONTROL;
  assign head_start = head_valid && head_tag == TAG_START && !start_issued;
  assign head_sample = head_valid && (head_tag == TAG_SAMPLE || (head_tag == TAG_START && start_issued));
  assign head_word = head_valid && head_tag == TAG_WORD;

  assign row_end = (head_control && head_payload[FLAG_ROW_END]) || (head_word && row_open);
  assign frame_end = head_control && head_payload[FLAG_FRAME_END];
  assign frame_start = (head_control && head_payload[FLAG_FRAME_START]) || head_start;
  assign packet_end = (head_control && head_payload[FLAG_PACKET_END]) || head_start || head_sample;
  assign word_lost = head_control && head_payload[FLAG_WORD_LOST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_issued <= 1'b0;
      row_open <= 1'b0;
    end else begin
      start_issued <= head_start;
      if (head_sample) row_open <= 1'b1;
      else if (row_end) row_open <= 1'b0;
    end
  end

  // Parse configuration packets
  config_packet u_config_packet (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (head_word),
    .word          (head_payload),
    .word_lost     (word_lost),
    .packet_end    (packet_end),
    .next_width    (next_width),
    .next_height   (next_height),
    .next_alarm_thr(next_alarm_thr),
    .next_clear_thr(next_clear_thr),
    .ev_bad_packet (ev_bad_packet),
    .cfg_clear     (cfg_clear),
    .cfg_status_req(cfg_status_req)
  );

  // Check rows against the frame's settings
  assign frame_taking = frame_in && !frame_cut;
  assign frame_live = frame_taking && rows_done != px_height;
  assign row_full = column == px_width;
  assign row_complete = row_end && frame_live && row_full;
  assign row_short = row_end && frame_live && !row_full;
  assign frame_done = row_complete && rows_done + 13'd1 == px_height;
  assign frame_short = frame_end && frame_live && !frame_done;
  assign truncate = row_short || frame_short;
  assign keep_sample = head_sample && frame_live && !row_full;
  assign lose_sample = head_sample && frame_taking && (rows_done == px_height || row_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_in <= 1'b0;
      frame_cut <= 1'b0;
      rows_done <= '0;
      column <= '0;
    end else if (frame_start) begin
      frame_in <= 1'b1;
      frame_cut <= 1'b0;
      rows_done <= '0;
      column <= '0;
    end else begin
      if (frame_end) frame_in <= 1'b0;
      if (truncate) frame_cut <= 1'b1;
      if (row_complete) rows_done <= rows_done + 13'd1;
      if (row_end) column <= '0;
      else if (keep_sample) column <= column + 11'd1;
    end
  end

  // Take the new settings at a frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_counted <= 1'b0;
      px_frame_no <= '0;
      px_width <= 11'd1024;
      px_height <= 13'd24;
      cfg_alarm_thr <= 8'd8;
      cfg_clear_thr <= 8'd16;
    end else if (frame_start) begin
      frame_counted <= 1'b1;
      px_frame_no <= frame_counted ? px_frame_no + 16'd1 : 16'd0;
      px_width <= next_width;
      px_height <= next_height;
      cfg_alarm_thr <= next_alarm_thr;
      cfg_clear_thr <= next_clear_thr;
    end
  end

  assign cfg_width = px_width;
  assign cfg_height = px_height;
  assign frame_active = frame_in;

  // Issue tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_kind <= KIND_SAMPLE;
      px_sample <= '0;
      px_col <= '0;
      px_row <= '0;
    end else begin
      px_valid <= frame_start || keep_sample || truncate || frame_done;
      if (frame_start) px_kind <= KIND_START;
      else if (truncate) px_kind <= KIND_TRUNCATED;
      else if (frame_done) px_kind <= KIND_END;
      else px_kind <= KIND_SAMPLE;
      px_sample <= {~head_payload[13], head_payload[12:0]};
      px_col <= column[9:0];
      px_row <= rows_done[11:0];
    end
  end

  // Issue events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame_start <= 1'b0;
      ev_frame_end <= 1'b0;
      ev_truncated <= 1'b0;
      ev_discarded <= 1'b0;
    end else begin
      ev_frame_start <= frame_start;
      ev_frame_end <= frame_end && frame_in;
      ev_truncated <= truncate;
      ev_discarded <= lose_sample;
    end
  end

  // Count lost samples
  // The rows missing are taken a cycle after the truncation, once the row
  // count holds a row completed by the same entry, and the product two cycles
  // later. No sample can be lost in between, because the frame is cut or a new
  // one is only starting.
  assign truncate_samples = {product_high, 3'd0} + 20'(product_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncate_pending <= '0;
      truncate_rows <= '0;
      truncate_width <= '0;
      product_low <= '0;
      product_high <= '0;
      lost_add_valid <= 1'b0;
      lost_add <= '0;
    end else begin
      truncate_pending <= {truncate_pending[1:0], truncate};
      truncate_rows <= px_height - rows_done;
      truncate_width <= px_width[10:4];
      product_low <= truncate_rows * truncate_width[2:0];
      product_high <= truncate_rows * truncate_width[6:3];
      lost_add_valid <= lose_sample || truncate_pending[2];
      lost_add <= truncate_pending[2] ? {truncate_samples, 4'd0} : 24'd1;
    end
  end

endmodule
