// Output framer

module output_framer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Precinct from the reorder reader
  input  logic             hdr_valid,
  output logic             hdr_ready,
  input  logic [15:0]      hdr_frame_no,
  input  logic [9:0]       hdr_index,
  input  logic [10:0]      hdr_width,
  input  logic [12:0]      hdr_height,
  input  logic             hdr_truncated,
  input  logic [6:0][11:0] hdr_length,
  input  logic [6:0]       hdr_cut,
  input  logic             data_valid,
  output logic             data_ready,
  input  logic [31:0]      data_word,

  // Receiver events and settings
  input  logic [15:0]      px_frame_no,
  input  logic             ev_frame_end,
  input  logic             ev_bad_packet,
  input  logic             ev_truncated,
  input  logic             ev_discarded,
  input  logic             lost_add_valid,
  input  logic [23:0]      lost_add,
  input  logic             cfg_clear,
  input  logic             cfg_status_req,
  input  logic [10:0]      cfg_width,
  input  logic [12:0]      cfg_height,
  input  logic [7:0]       cfg_alarm_thr,
  input  logic [7:0]       cfg_clear_thr,
  input  logic             frame_active,

  // Buffer and dispatcher events and state
  input  logic             ev_segment_cut,
  input  logic             ev_precinct_dropped,
  input  logic [15:0]      drop_frame_no,
  input  logic [9:0]       drop_index,
  input  logic [10:0]      drop_width,
  input  logic             ev_lane_overrun,
  input  logic [7:0]       fill_level,
  input  logic [7:0]       high_water,
  input  logic             alarm_raw,
  input  logic             slots_in_use,

  // Status pins
  output logic             stat_alarm,
  output logic             stat_error,
  output logic             stat_busy,

  // Link
  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic             link_ready,
  output logic [15:0]      link_data,
  output logic             link_valid,
  output logic             link_frame,
  output logic             link_fclk
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    DATA,
    CRC_LOW,
    CRC_HIGH
  } state_t;

  typedef enum logic [1:0] {
    PRECINCT,
    STATUS,
    MARKER
  } kind_t;

  localparam logic [15:0] SYNC_PRECINCT = 16'hE7D1;
  localparam logic [15:0] SYNC_STATUS = 16'hE7D2;
  localparam logic [15:0] SYNC_MARKER = 16'hE7D3;

  // Status logic outputs
  logic [5:0]  error_flags;
  logic [31:0] lost_count;
  logic [15:0] dropped_count;
  logic        status_pending;
  logic [1:0]  status_cause;
  logic        marker_pending;
  logic [15:0] marker_frame_no;
  logic [9:0]  marker_index;
  logic [15:0] marker_count;
  logic        status_taken;
  logic        marker_taken;

  // Packet generator
  state_t      state;
  kind_t       kind;
  logic [3:0]  word_index;
  logic [14:0] data_words;
  logic        data_half;
  logic [15:0] data_high;
  logic [1:0]  sent_cause;
  logic [15:0] lost_high;
  logic        advance;
  logic        start_marker;
  logic        start_status;
  logic        start_precinct;
  logic        header_last;
  logic [2:0]  band;
  logic [7:0][11:0] length_table;
  logic [7:0]  cut_table;
  logic [15:0] length_word;
  logic [15:0] header_word;
  logic        next_valid;
  logic [15:0] next_word;
  logic        next_last;
  logic        next_crc_low;
  logic        next_crc_high;

  // Word stage ahead of the FIFO
  logic        stage_valid;
  logic [15:0] stage_word;
  logic        stage_last;
  logic        stage_crc_low;
  logic        stage_crc_high;
  logic [31:0] crc;
  logic [15:0] fifo_word;
  logic        fifo_wr_ready;
  logic        stage_written;

  // Link FIFO and link side
  logic        fifo_rd_valid;
  logic [16:0] fifo_rd_data;
  logic        link_pop;
  logic        link_last;
  logic        ready_at_link;
  logic [2:0]  sent_packets;
  logic [2:0]  sent_gray;
  logic [2:0]  sent_gray_at_core;
  logic [2:0]  written_packets;
  logic        fifo_busy;

  // Status pins
  logic        busy_level;
  logic        alarm_young;
  logic        error_young;
  logic        busy_young;

  framer_status u_status (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ev_frame_end       (ev_frame_end),
    .ev_bad_packet      (ev_bad_packet),
    .ev_truncated       (ev_truncated),
    .ev_discarded       (ev_discarded),
    .lost_add_valid     (lost_add_valid),
    .lost_add           (lost_add),
    .cfg_clear          (cfg_clear),
    .cfg_status_req     (cfg_status_req),
    .ev_segment_cut     (ev_segment_cut),
    .ev_precinct_dropped(ev_precinct_dropped),
    .drop_frame_no      (drop_frame_no),
    .drop_index         (drop_index),
    .drop_width         (drop_width),
    .ev_lane_overrun    (ev_lane_overrun),
    .status_taken       (status_taken),
    .marker_taken       (marker_taken),
    .error_flags        (error_flags),
    .lost_count         (lost_count),
    .dropped_count      (dropped_count),
    .status_pending     (status_pending),
    .status_cause       (status_cause),
    .marker_pending     (marker_pending),
    .marker_frame_no    (marker_frame_no),
    .marker_index       (marker_index),
    .marker_count       (marker_count)
  );

  // Pick the next packet at a boundary, markers and status first
  assign advance = !stage_valid || fifo_wr_ready;
  assign start_marker = state == IDLE && marker_pending;
  assign start_status = state == IDLE && !marker_pending && status_pending;
  assign start_precinct = state == IDLE && !marker_pending && !status_pending && hdr_valid;

  assign header_last = (kind == PRECINCT && word_index == 4'd11)
                    || (kind == STATUS && word_index == 4'd12)
                    || (kind == MARKER && word_index == 4'd3);

  // Handshakes that end a header or a pending request
  assign hdr_ready = advance && state == HEADER && kind == PRECINCT && word_index == 4'd11;
  assign data_ready = advance && state == DATA && !data_half;
  assign status_taken = advance && start_status;
  assign marker_taken = advance && state == HEADER && kind == MARKER && word_index == 4'd3;

  // Select the segment length word, zero for a truncated precinct
  assign band = 3'(word_index - 4'd5);
  assign length_table = {12'd0, hdr_length};
  assign cut_table = {1'b0, hdr_cut};
  assign length_word = hdr_truncated ? 16'd0 : {cut_table[band], 3'd0, length_table[band]};

  // Select the header word
  always_comb begin
    header_word = '0;
    case (kind)
      PRECINCT: begin
        case (word_index)
          4'd1: header_word = hdr_frame_no;
          4'd2: header_word = {hdr_truncated, 5'd0, hdr_index};
          4'd3: header_word = {5'd0, hdr_width};
          4'd4: header_word = {3'd0, hdr_height};
          default: header_word = length_word;
        endcase
      end
      STATUS: begin
        case (word_index)
          4'd1: header_word = px_frame_no;
          4'd2: header_word = {5'd0, cfg_width};
          4'd3: header_word = {3'd0, cfg_height};
          4'd4: header_word = {8'd0, cfg_alarm_thr};
          4'd5: header_word = {8'd0, cfg_clear_thr};
          4'd6: header_word = {8'd0, fill_level};
          4'd7: header_word = {8'd0, high_water};
          4'd8: header_word = {10'd0, error_flags};
          4'd9: header_word = lost_count[15:0];
          4'd10: header_word = lost_high;
          4'd11: header_word = dropped_count;
          default: header_word = {14'd0, sent_cause};
        endcase
      end
      default: begin
        case (word_index)
          4'd1: header_word = marker_frame_no;
          4'd2: header_word = {6'd0, marker_index};
          default: header_word = marker_count;
        endcase
      end
    endcase
  end

  // Build the next word for the stage
  always_comb begin
    next_valid = 1'b0;
    next_word = header_word;
    next_last = 1'b0;
    next_crc_low = 1'b0;
    next_crc_high = 1'b0;
    case (state)
      IDLE: begin
        next_valid = start_marker || start_status || start_precinct;
        if (start_marker) next_word = SYNC_MARKER;
        else if (start_status) next_word = SYNC_STATUS;
        else next_word = SYNC_PRECINCT;
      end
      HEADER: begin
        next_valid = 1'b1;
      end
      DATA: begin
        next_valid = data_half || data_valid;
        next_word = data_half ? data_high : data_word[15:0];
      end
      CRC_LOW: begin
        next_valid = 1'b1;
        next_crc_low = 1'b1;
      end
      default: begin
        next_valid = 1'b1;
        next_crc_high = 1'b1;
        next_last = 1'b1;
      end
    endcase
  end

  // Step the packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= PRECINCT;
      word_index <= '0;
      data_words <= '0;
      data_half <= 1'b0;
      data_high <= '0;
      sent_cause <= '0;
      lost_high <= '0;
    end else if (advance) begin
      case (state)
        IDLE: begin
          word_index <= 4'd1;
          data_words <= '0;
          if (start_marker) begin
            state <= HEADER;
            kind <= MARKER;
          end else if (start_status) begin
            state <= HEADER;
            kind <= STATUS;
            sent_cause <= status_cause;
          end else if (start_precinct) begin
            state <= HEADER;
            kind <= PRECINCT;
          end
        end
        HEADER: begin
          word_index <= word_index + 1'b1;
          if (kind == PRECINCT && word_index >= 4'd5) data_words <= data_words + 15'(length_word[11:0]);
          if (kind == STATUS && word_index == 4'd9) lost_high <= lost_count[31:16];
          if (header_last) begin
            if (kind == PRECINCT && (data_words != '0 || length_word[11:0] != '0)) state <= DATA;
            else state <= CRC_LOW;
          end
        end
        DATA: begin
          if (!data_half && data_valid) begin
            data_half <= 1'b1;
            data_high <= data_word[31:16];
          end else if (data_half) begin
            data_half <= 1'b0;
            data_words <= data_words - 1'b1;
            if (data_words == 15'd1) state <= CRC_LOW;
          end
        end
        CRC_LOW: begin
          state <= CRC_HIGH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the word stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_word <= '0;
      stage_last <= 1'b0;
      stage_crc_low <= 1'b0;
      stage_crc_high <= 1'b0;
    end else if (advance) begin
      stage_valid <= next_valid;
      stage_word <= next_word;
      stage_last <= next_last;
      stage_crc_low <= next_crc_low;
      stage_crc_high <= next_crc_high;
    end
  end

  // Fold each written word into the CRC, restart after the packet
  assign stage_written = stage_valid && fifo_wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) crc <= '1;
    else if (stage_written && stage_crc_high) crc <= '1;
    else if (stage_written && !stage_crc_low) crc <= crc_step(crc, stage_word);
  end

  assign fifo_word = stage_crc_low ? ~crc[15:0]
                   : stage_crc_high ? ~crc[31:16]
                   : stage_word;

  async_fifo #(
    .WIDTH     (17),
    .DEPTH_LOG2(5)
  ) u_link_fifo (
    .wr_clk  (clk),
    .wr_rst_n(rst_n),
    .wr_valid(stage_valid),
    .wr_ready(fifo_wr_ready),
    .wr_data ({stage_last, fifo_word}),
    .rd_clk  (link_clk),
    .rd_rst_n(link_rst_n),
    .rd_valid(fifo_rd_valid),
    .rd_ready(link_pop),
    .rd_data (fifo_rd_data)
  );

  // Synchronize link_ready
  sync_cell #(.WIDTH(1)) u_ready_sync (
    .clk  (link_clk),
    .rst_n(link_rst_n),
    .d    (link_ready),
    .q    (ready_at_link)
  );

  // Send one word per link cycle, with a gap after each packet
  assign link_pop = ready_at_link && fifo_rd_valid && !(link_valid && link_last);

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_valid <= 1'b0;
      link_last <= 1'b0;
      link_frame <= 1'b0;
      link_data <= '0;
    end else begin
      link_valid <= link_pop;
      link_last <= link_pop && fifo_rd_data[16];
      if (link_pop) link_data <= fifo_rd_data[15:0];
      if (link_pop) link_frame <= 1'b1;
      else if (link_valid && link_last) link_frame <= 1'b0;
    end
  end

  // Count packets sent, Gray coded for the core side
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      sent_packets <= '0;
      sent_gray <= '0;
    end else if (link_pop && fifo_rd_data[16]) begin
      sent_packets <= sent_packets + 1'b1;
      sent_gray <= (sent_packets + 1'b1) ^ ((sent_packets + 1'b1) >> 1);
    end
  end

  sync_cell #(.WIDTH(3)) u_sent_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sent_gray),
    .q    (sent_gray_at_core)
  );

  // Count packets written, busy until the link has sent as many
  // Three bits cover the six packets of six words or more that can be in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) written_packets <= '0;
    else if (stage_written && stage_last) written_packets <= written_packets + 1'b1;
  end

  assign fifo_busy = (written_packets ^ (written_packets >> 1)) != sent_gray_at_core;

  // Forward the link clock, inverted and delayed
  clock_delay #(.STAGES(3)) u_clock_delay (
    .clk_in (link_clk),
    .clk_out(link_fclk)
  );

  // Drive the status pins, each level held two cycles
  assign busy_level = frame_active
                   || slots_in_use
                   || hdr_valid
                   || marker_pending
                   || status_pending
                   || state != IDLE
                   || stage_valid
                   || fifo_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_alarm <= 1'b0;
      stat_error <= 1'b0;
      stat_busy <= 1'b0;
      alarm_young <= 1'b0;
      error_young <= 1'b0;
      busy_young <= 1'b0;
    end else begin
      alarm_young <= !alarm_young && stat_alarm != alarm_raw;
      error_young <= !error_young && stat_error != (|error_flags);
      busy_young <= !busy_young && stat_busy != busy_level;
      if (!alarm_young) stat_alarm <= alarm_raw;
      if (!error_young) stat_error <= |error_flags;
      if (!busy_young) stat_busy <= busy_level;
    end
  end

  // CRC-32 over one word, low byte first
  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [15:0] word);
    logic [31:0] result;
    result = value ^ {16'd0, word};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    end
    return result;
  endfunction

endmodule
