// Level-2 lifting

module lifting_l2 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               ll1_valid,
  input  logic [15:0]        ll1_coef,
  input  logic [10:0]        ll1_row,
  input  logic [8:0]         ll1_col,
  input  logic               ll1_last,

  input  logic               ctl1_valid,
  input  logic [1:0]         ctl1_kind,
  input  logic [10:0]        ctl1_width,
  input  logic [12:0]        ctl1_height,
  input  logic [15:0]        ctl1_frame_no,

  output logic               l2_valid,
  output logic [17:0]        l2_ll,
  output logic [17:0]        l2_hl,
  output logic [17:0]        l2_lh,
  output logic [17:0]        l2_hh,
  output logic [9:0]         l2_row,
  output logic [7:0]         l2_col,
  output logic               l2_last,

  output logic               ctl2_valid,
  output logic [1:0]         ctl2_kind,
  output logic [10:0]        ctl2_width,
  output logic [12:0]        ctl2_height,
  output logic [15:0]        ctl2_frame_no
);

  localparam logic [1:0] KIND_START = 2'd1;

  logic        gated_clk;
  logic        clock_enable;
  logic        horizontal_busy;
  logic        vertical_busy;

  logic [8:0]  col_end;
  logic        in_valid;
  logic [10:0] row_minus_one;
  logic [13:0] row_tag;
  logic [47:0] token_payload;

  logic               pair_valid;
  logic               pair_token;
  logic signed [16:0] pair_low;
  logic signed [16:0] pair_high;
  logic [7:0]         pair_index;
  logic [13:0]        pair_tag;

  logic        store0_enable;
  logic        store0_write;
  logic [7:0]  store0_addr;
  logic [47:0] store0_wdata;
  logic [47:0] store0_rdata;
  logic        store1_enable;
  logic        store1_write;
  logic [7:0]  store1_addr;
  logic [47:0] store1_wdata;
  logic [47:0] store1_rdata;

  logic [47:0] payload;

  // Run the clock only while a coefficient or token is in flight
  // Run in reset too, so that every register sees it from any start state
  assign clock_enable = !rst_n || ll1_valid || ctl1_valid || horizontal_busy || vertical_busy;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Hold the LL1 row length from the start token
  always_ff @(posedge gated_clk) begin
    if (ctl1_valid && ctl1_kind == KIND_START) col_end <= 9'(ctl1_width[10:1] - 1'b1);
  end

  // Classify the LL1 row: level-2 pair m = (row - 1) / 2
  assign in_valid = ll1_valid || ctl1_valid;
  assign row_minus_one = ll1_row - 1'b1;
  assign row_tag = {row_minus_one[10:1], ll1_row == 11'd1 || ll1_row == 11'd2, ll1_last, ll1_row[0], ll1_row == 11'd0};
  assign token_payload = {6'd0, ctl1_frame_no, ctl1_height, ctl1_width, ctl1_kind};

  // Run the horizontal pass on LL1
  lifting_horizontal #(
    .SAMPLE_WIDTH(16),
    .INDEX_WIDTH (8),
    .TAG_WIDTH   (14)
  ) u_horizontal (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_token  (ctl1_valid),
    .in_sample (ll1_coef),
    .in_first  (ll1_col == 9'd0),
    .in_odd    (ll1_col[0]),
    .in_end    (ll1_col == col_end),
    .in_half   (ll1_col[8:1]),
    .in_tag    (ctl1_valid ? token_payload[13:0] : row_tag),
    .in_payload(token_payload[47:14]),
    .out_valid (pair_valid),
    .out_token (pair_token),
    .out_low   (pair_low),
    .out_high  (pair_high),
    .out_index (pair_index),
    .out_tag   (pair_tag),
    .busy      (horizontal_busy)
  );

  // Run the vertical pass over the row stores
  lifting_vertical #(
    .SAMPLE_WIDTH(17),
    .SLOT_WIDTH  (24),
    .INDEX_WIDTH (8),
    .ROW_WIDTH   (10),
    .QUEUE_DEPTH (0)
  ) u_vertical (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .in_valid       (pair_valid),
    .in_token       (pair_token),
    .in_low         (pair_low),
    .in_high        (pair_high),
    .in_index       (pair_index),
    .in_tag         (pair_tag),
    .store0_enable  (store0_enable),
    .store0_write   (store0_write),
    .store0_addr    (store0_addr),
    .store0_wdata   (store0_wdata),
    .store0_rdata   (store0_rdata),
    .store1_enable  (store1_enable),
    .store1_write   (store1_write),
    .store1_addr    (store1_addr),
    .store1_wdata   (store1_wdata),
    .store1_rdata   (store1_rdata),
    .out_valid      (l2_valid),
    .out_ll         (l2_ll),
    .out_hl         (l2_hl),
    .out_lh         (l2_lh),
    .out_hh         (l2_hh),
    .out_row        (l2_row),
    .out_col        (l2_col),
    .out_last       (l2_last),
    .out_token_valid(ctl2_valid),
    .out_payload    (payload),
    .busy           (vertical_busy)
  );

  sram_256x48 u_l2_store0 (
    .clk   (gated_clk),
    .enable(store0_enable),
    .write (store0_write),
    .addr  (store0_addr),
    .wdata (store0_wdata),
    .rdata (store0_rdata)
  );

  sram_256x48 u_l2_store1 (
    .clk   (gated_clk),
    .enable(store1_enable),
    .write (store1_write),
    .addr  (store1_addr),
    .wdata (store1_wdata),
    .rdata (store1_rdata)
  );

  // Pass the frame token on behind its coefficients
  assign ctl2_kind = payload[1:0];
  assign ctl2_width = payload[12:2];
  assign ctl2_height = payload[25:13];
  assign ctl2_frame_no = payload[41:26];

endmodule
