// Vertical lifting pass

module lifting_vertical #(
  parameter int SAMPLE_WIDTH = 15,
  parameter int SLOT_WIDTH = 16,
  parameter int INDEX_WIDTH = 9,
  parameter int ROW_WIDTH = 11,
  parameter int QUEUE_DEPTH = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              in_valid,
  input  logic                              in_token,
  input  logic signed [SAMPLE_WIDTH-1:0]    in_low,
  input  logic signed [SAMPLE_WIDTH-1:0]    in_high,
  input  logic [INDEX_WIDTH-1:0]            in_index,
  input  logic [ROW_WIDTH+3:0]              in_tag,

  output logic                              store0_enable,
  output logic                              store0_write,
  output logic [INDEX_WIDTH-1:0]            store0_addr,
  output logic [2*SLOT_WIDTH-1:0]           store0_wdata,
  input  logic [2*SLOT_WIDTH-1:0]           store0_rdata,

  output logic                              store1_enable,
  output logic                              store1_write,
  output logic [INDEX_WIDTH-1:0]            store1_addr,
  output logic [2*SLOT_WIDTH-1:0]           store1_wdata,
  input  logic [2*SLOT_WIDTH-1:0]           store1_rdata,

  output logic                              out_valid,
  output logic signed [SAMPLE_WIDTH:0]      out_ll,
  output logic signed [SAMPLE_WIDTH:0]      out_hl,
  output logic signed [SAMPLE_WIDTH:0]      out_lh,
  output logic signed [SAMPLE_WIDTH:0]      out_hh,
  output logic [ROW_WIDTH-1:0]              out_row,
  output logic [INDEX_WIDTH-1:0]            out_col,
  output logic                              out_last,
  output logic                              out_token_valid,
  output logic [2*SAMPLE_WIDTH+ROW_WIDTH+3:0] out_payload,
  output logic                              busy
);

  // Tag fields below the row number
  localparam int ROW_FIRST = 0;
  localparam int ROW_ODD = 1;
  localparam int ROW_LAST = 2;
  localparam int PAIR_FIRST = 3;
  localparam int TAG_WIDTH = ROW_WIDTH + 4;
  localparam int ENTRY_WIDTH = 1 + 2 * SAMPLE_WIDTH + INDEX_WIDTH + TAG_WIDTH;
  localparam int VALUE_WIDTH = SAMPLE_WIDTH + 1;

  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   pop;
  logic                   queue_busy;
  logic                   store0_read_request;
  logic                   store1_read_request;
  logic                   head_token;
  logic [TAG_WIDTH-1:0]   head_tag;
  logic [INDEX_WIDTH-1:0] head_index;

  logic                              read_valid;
  logic                              read_token;
  logic signed [SAMPLE_WIDTH-1:0]    read_low;
  logic signed [SAMPLE_WIDTH-1:0]    read_high;
  logic [INDEX_WIDTH-1:0]            read_index;
  logic [TAG_WIDTH-1:0]              read_tag;

  logic                              diff_valid;
  logic                              diff_token;
  logic signed [SAMPLE_WIDTH-1:0]    diff_low;
  logic signed [SAMPLE_WIDTH-1:0]    diff_high;
  logic [INDEX_WIDTH-1:0]            diff_index;
  logic [TAG_WIDTH-1:0]              diff_tag;
  logic [2*SLOT_WIDTH-1:0]           store1_read;
  logic signed [VALUE_WIDTH-1:0]     detail_low;
  logic signed [VALUE_WIDTH-1:0]     detail_high;

  logic                              update_valid;
  logic                              update_token;
  logic signed [SAMPLE_WIDTH-1:0]    update_low;
  logic signed [SAMPLE_WIDTH-1:0]    update_high;
  logic signed [VALUE_WIDTH-1:0]     update_detail_low;
  logic signed [VALUE_WIDTH-1:0]     update_detail_high;
  logic [INDEX_WIDTH-1:0]            update_index;
  logic [TAG_WIDTH-1:0]              update_tag;
  logic [2*SLOT_WIDTH-1:0]           store0_read;
  logic signed [VALUE_WIDTH-1:0]     smooth_low;
  logic signed [VALUE_WIDTH-1:0]     smooth_high;
  logic signed [VALUE_WIDTH-1:0]     average_low;
  logic signed [VALUE_WIDTH-1:0]     average_high;

  logic                              write0;
  logic signed [VALUE_WIDTH-1:0]     write0_low;
  logic signed [VALUE_WIDTH-1:0]     write0_high;

  // Emit on even rows from row 2 on and on the last row
  function automatic logic row_emits(input logic [TAG_WIDTH-1:0] tag);
    return (!tag[ROW_ODD] && !tag[ROW_FIRST]) || tag[ROW_LAST];
  endfunction

  // Queue pairs from the horizontal pass
  // Pairs leave on even cycles only, so each store reads and writes on
  // alternate cycles. Three entries hold a waiting pair and two tokens behind
  // it. Without a queue, pairs must arrive an even number of cycles apart, as
  // LL1 coefficients do.
  assign incoming = {in_token, in_high, in_low, in_index, in_tag};
  assign head_token = head_entry[ENTRY_WIDTH-1];
  assign head_index = head_entry[TAG_WIDTH +: INDEX_WIDTH];
  assign head_tag = head_entry[TAG_WIDTH-1:0];

  if (QUEUE_DEPTH == 0) begin : gen_direct
    assign head_entry = incoming;
    assign pop = in_valid;
    assign queue_busy = 1'b0;
  end else begin : gen_queue
    logic [QUEUE_DEPTH-1:0] queue_valid;
    logic [ENTRY_WIDTH-1:0] queue_entry [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] kept_valid;
    logic [QUEUE_DEPTH-1:0] push_here;
    logic                   phase;

    assign head_entry = queue_entry[0];
    assign pop = queue_valid[0] && (head_token || !phase);
    assign queue_busy = |queue_valid;

    // Shift out the head, then append behind the last kept entry
    always_comb begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (!pop) kept_valid[i] = queue_valid[i];
        else if (i + 1 < QUEUE_DEPTH) kept_valid[i] = queue_valid[(i+1)%QUEUE_DEPTH];
        else kept_valid[i] = 1'b0;
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        push_here[i] = in_valid && !kept_valid[i] && (i == 0 || kept_valid[(i+QUEUE_DEPTH-1)%QUEUE_DEPTH]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
        queue_valid <= '0;
      end else begin
        phase <= !phase;
        queue_valid <= kept_valid | push_here;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push_here[i]) queue_entry[i] <= incoming;
        else if (pop && i + 1 < QUEUE_DEPTH) queue_entry[i] <= queue_entry[(i+1)%QUEUE_DEPTH];
      end
    end
  end

  // Read store 1 at the pop, store 0 one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_valid <= 1'b0;
    else read_valid <= pop;
  end

  always_ff @(posedge clk) begin
    {read_token, read_high, read_low, read_index, read_tag} <= head_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) diff_valid <= 1'b0;
    else diff_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    diff_token <= read_token;
    diff_low <= read_low;
    diff_high <= read_high;
    diff_index <= read_index;
    diff_tag <= read_tag;
  end

  // Register the read data at the macros
  always_ff @(posedge clk) begin
    store0_read <= store0_rdata;
    store1_read <= store1_rdata;
  end

  // Form d on even and last rows, r on other odd rows
  function automatic logic signed [VALUE_WIDTH-1:0] difference(
    input logic signed [SAMPLE_WIDTH-1:0] sample,
    input logic signed [VALUE_WIDTH-1:0]  stored,
    input logic                           odd,
    input logic                           last
  );
    logic signed [VALUE_WIDTH-1:0] minuend;
    logic signed [VALUE_WIDTH-1:0] subtrahend;
    minuend = odd ? VALUE_WIDTH'(sample) : stored;
    if (!odd) subtrahend = VALUE_WIDTH'(sample >>> 1);
    else if (last) subtrahend = {stored[VALUE_WIDTH-1:1], 1'b0};
    else subtrahend = stored >>> 1;
    return minuend - subtrahend;
  endfunction

  assign detail_low = difference(diff_low, store1_read[VALUE_WIDTH-1:0], diff_tag[ROW_ODD], diff_tag[ROW_LAST]);
  assign detail_high = difference(diff_high, store1_read[SLOT_WIDTH +: VALUE_WIDTH], diff_tag[ROW_ODD], diff_tag[ROW_LAST]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) update_valid <= 1'b0;
    else update_valid <= diff_valid;
  end

  always_ff @(posedge clk) begin
    update_token <= diff_token;
    update_low <= diff_low;
    update_high <= diff_high;
    update_detail_low <= detail_low;
    update_detail_high <= detail_high;
    update_index <= diff_index;
    update_tag <= diff_tag;
  end

  // Write store 1: the raw sample on even rows, r on odd rows
  assign store1_wdata[SLOT_WIDTH-1:0] = update_tag[ROW_ODD] ? SLOT_WIDTH'(update_detail_low) : SLOT_WIDTH'(update_low);
  assign store1_wdata[2*SLOT_WIDTH-1:SLOT_WIDTH] = update_tag[ROW_ODD] ? SLOT_WIDTH'(update_detail_high) : SLOT_WIDTH'(update_high);

  assign store1_write = update_valid && !update_token && !update_tag[ROW_LAST];
  assign store1_read_request = pop && !head_token && !head_tag[ROW_FIRST];
  assign store1_enable = store1_write || store1_read_request;
  assign store1_addr = store1_write ? update_index : head_index;

  // Update s and a from the rounded term, doubled on the first pair
  function automatic logic signed [VALUE_WIDTH-1:0] rounded_term(input logic signed [VALUE_WIDTH-1:0] detail);
    logic signed [VALUE_WIDTH:0] plus_one;
    plus_one = (VALUE_WIDTH + 1)'(detail) + 1'b1;
    return VALUE_WIDTH'(plus_one >>> 2);
  endfunction

  function automatic logic signed [VALUE_WIDTH-1:0] smooth(
    input logic signed [VALUE_WIDTH-1:0] stored,
    input logic signed [VALUE_WIDTH-1:0] term,
    input logic                          twice
  );
    return stored + (twice ? term <<< 1 : term);
  endfunction

  function automatic logic signed [VALUE_WIDTH-1:0] average(
    input logic signed [SAMPLE_WIDTH-1:0] sample,
    input logic signed [VALUE_WIDTH-1:0]  term,
    input logic                           first
  );
    return VALUE_WIDTH'(sample) + (first ? VALUE_WIDTH'(0) : term);
  endfunction

  assign smooth_low = smooth(store0_read[VALUE_WIDTH-1:0], rounded_term(update_detail_low), update_tag[PAIR_FIRST]);
  assign smooth_high = smooth(store0_read[SLOT_WIDTH +: VALUE_WIDTH], rounded_term(update_detail_high), update_tag[PAIR_FIRST]);
  assign average_low = average(update_low, rounded_term(update_detail_low), update_tag[ROW_FIRST]);
  assign average_high = average(update_high, rounded_term(update_detail_high), update_tag[ROW_FIRST]);

  // Register the coefficients and the store 0 write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_token_valid <= 1'b0;
      write0 <= 1'b0;
    end else begin
      out_valid <= update_valid && !update_token && row_emits(update_tag);
      out_token_valid <= update_valid && update_token;
      write0 <= update_valid && !update_token && !update_tag[ROW_ODD];
    end
  end

  always_ff @(posedge clk) begin
    out_ll <= smooth_low;
    out_hl <= smooth_high;
    out_lh <= update_detail_low;
    out_hh <= update_detail_high;
    out_row <= update_tag[TAG_WIDTH-1:PAIR_FIRST+1];
    out_col <= update_index;
    out_last <= update_tag[ROW_LAST];
    write0_low <= average_low;
    write0_high <= average_high;
  end

  always_ff @(posedge clk) begin
    out_payload <= {update_high, update_low, update_tag};
  end

  assign store0_write = write0;
  assign store0_read_request = read_valid && !read_token && row_emits(read_tag);
  assign store0_enable = write0 || store0_read_request;
  assign store0_addr = write0 ? out_col : read_index;
  assign store0_wdata = {SLOT_WIDTH'(write0_high), SLOT_WIDTH'(write0_low)};

  assign busy = queue_busy || read_valid || diff_valid || update_valid || out_valid || out_token_valid || write0;

endmodule
