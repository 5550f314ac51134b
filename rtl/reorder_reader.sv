// Spill buffer reorder reader

module reorder_reader (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              head_valid,
  input  logic [15:0]       head_frame_no,
  input  logic [9:0]        head_index,
  input  logic [10:0]       head_width,
  input  logic [12:0]       head_height,
  input  logic              head_truncated,
  input  logic [6:0][6:0]   head_first_page,
  input  logic [6:0][11:0]  head_length,
  input  logic [6:0]        head_cut,
  output logic              free_valid,
  output logic [6:0]        free_page,
  output logic              release_valid,

  output logic              rd_valid,
  output logic [11:0]       rd_addr,
  input  logic              rd_data_valid,
  input  logic [31:0]       rd_data,

  output logic              hdr_valid,
  input  logic              hdr_ready,
  output logic [15:0]       hdr_frame_no,
  output logic [9:0]        hdr_index,
  output logic [10:0]       hdr_width,
  output logic [12:0]       hdr_height,
  output logic              hdr_truncated,
  output logic [6:0][11:0]  hdr_length,
  output logic [6:0]        hdr_cut,

  output logic              data_valid,
  input  logic              data_ready,
  output logic [31:0]       data_word
);

  localparam int DEPTH = 4;
  localparam int LATENCY = 5;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    SEGMENT,
    READ,
    LINK_WAIT,
    DRAIN,
    RELEASE
  } state_t;

  state_t      state;
  logic [2:0]  band;
  logic [6:0]  page;
  logic [4:0]  offset;
  logic [11:0] remaining;
  logic [2:0]  credit;
  logic        link_due;
  logic        link_known;
  logic [6:0]  link_page;

  logic        issue_data;
  logic        issue_link;
  logic        issue_last;
  logic        page_end;
  logic [7:0][6:0]  first_page_table;
  logic [7:0][11:0] length_table;

  logic [LATENCY:0]      tag_valid;
  logic [LATENCY-1:0]    tag_link;
  logic [LATENCY:0]      tag_free;
  logic [LATENCY:0][6:0] tag_page;

  logic        push;
  logic        pop;

  logic [DEPTH-1:0][31:0] buffer;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;

  // Header straight from the head slot
  assign hdr_valid = state == HEADER;
  assign hdr_frame_no = head_frame_no;
  assign hdr_index = head_index;
  assign hdr_width = head_width;
  assign hdr_height = head_height;
  assign hdr_truncated = head_truncated;
  assign hdr_length = head_truncated ? '0 : head_length;
  assign hdr_cut = head_cut;

  // Pad the segment tables to eight entries for the band index
  assign first_page_table = {7'd0, head_first_page};
  assign length_table = {12'd0, head_length};

  // Issue one read per cycle, data only against a credit
  // The link word of a page is read before its data, so that the next page
  // is known by the time the last data word of this one is issued.
  assign issue_link = state == READ && link_due;
  assign issue_data = state == READ && !link_due && credit != 3'd0;
  assign issue_last = remaining == 12'd1;
  assign page_end = offset == 5'd30;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      band <= '0;
      page <= '0;
      offset <= '0;
      remaining <= '0;
      link_due <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && count == 3'd0) state <= HEADER;
        end
        HEADER: begin
          band <= '0;
          if (hdr_ready) state <= head_truncated ? DRAIN : SEGMENT;
        end
        SEGMENT: begin
          if (band == 3'd7) begin
            state <= DRAIN;
          end else if (length_table[band] == 12'd0) begin
            band <= band + 1'b1;
          end else begin
            page <= first_page_table[band];
            offset <= '0;
            remaining <= length_table[band];
            link_due <= length_table[band] > 12'd31;
            state <= READ;
          end
        end
        READ: begin
          if (issue_link) begin
            link_due <= 1'b0;
          end else if (issue_data) begin
            remaining <= remaining - 1'b1;
            offset <= offset + 1'b1;
            if (issue_last) begin
              band <= band + 1'b1;
              state <= SEGMENT;
            end else if (page_end && link_known) begin
              page <= link_page;
              offset <= '0;
              link_due <= remaining > 12'd32;
            end else if (page_end) begin
              state <= LINK_WAIT;
            end
          end
        end
        LINK_WAIT: begin
          if (link_known) begin
            page <= link_page;
            offset <= '0;
            link_due <= remaining > 12'd31;
            state <= READ;
          end
        end
        DRAIN: begin
          if (tag_valid == '0) state <= RELEASE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Catch the link word on its way back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_known <= 1'b0;
      link_page <= '0;
    end else if (rd_data_valid && tag_link[LATENCY-1]) begin
      link_known <= 1'b1;
      link_page <= rd_data[6:0];
    end else if (state == SEGMENT || state == LINK_WAIT || (issue_data && page_end)) begin
      link_known <= 1'b0;
    end
  end

  assign release_valid = state == RELEASE;

  // Request register and the tags that travel with each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_link <= '0;
      tag_free <= '0;
      tag_page <= '0;
      rd_addr <= '0;
    end else begin
      tag_valid <= {tag_valid[LATENCY-1:0], issue_data || issue_link};
      tag_link <= {tag_link[LATENCY-2:0], issue_link};
      tag_free <= {tag_free[LATENCY-1:0], issue_data && (issue_last || page_end)};
      tag_page <= {tag_page[LATENCY-1:0], page};
      rd_addr <= {page, issue_link ? 5'd31 : offset};
    end
  end

  assign rd_valid = tag_valid[0];

  // Free a page once the read of its last word is back
  assign free_valid = tag_valid[LATENCY] && tag_free[LATENCY];
  assign free_page = tag_page[LATENCY];

  // Capture returning words straight into the return buffer
  // The buffer entries and the link register are the reader's end of the
  // five-cycle bank read, so no logic but the write select sits before them.
  assign push = rd_data_valid && !tag_link[LATENCY-1];
  assign pop = data_valid && data_ready;

  always_ff @(posedge clk) begin
    if (push) buffer[write_pointer] <= rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 3'(DEPTH);
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      count <= count + 3'(push) - 3'(pop);
      credit <= credit - 3'(issue_data) + 3'(pop);
    end
  end

  assign data_valid = count != 3'd0;
  assign data_word = buffer[read_pointer];

endmodule
