// Level-1 lifting

module lifting_l1 (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               px_valid,
  input  logic [1:0]         px_kind,
  input  logic signed [13:0] px_sample,
  input  logic [9:0]         px_col,
  input  logic [11:0]        px_row,
  input  logic [10:0]        px_width,
  input  logic [12:0]        px_height,
  input  logic [15:0]        px_frame_no,

  output logic               l1_valid,
  output logic [15:0]        l1_hl,
  output logic [15:0]        l1_lh,
  output logic [15:0]        l1_hh,
  output logic [10:0]        l1_row,
  output logic [8:0]         l1_col,
  output logic               l1_last,

  output logic               ll1_valid,
  output logic [15:0]        ll1_coef,
  output logic [10:0]        ll1_row,
  output logic [8:0]         ll1_col,
  output logic               ll1_last,

  output logic               ctl1_valid,
  output logic [1:0]         ctl1_kind,
  output logic [10:0]        ctl1_width,
  output logic [12:0]        ctl1_height,
  output logic [15:0]        ctl1_frame_no
);

  localparam logic [1:0] KIND_START = 2'd1;

  logic [9:0]  col_end;
  logic [11:0] row_end;
  logic        token;
  logic [11:0] row_minus_one;
  logic [14:0] row_tag;
  logic [44:0] token_payload;

  logic               pair_valid;
  logic               pair_token;
  logic signed [14:0] pair_low;
  logic signed [14:0] pair_high;
  logic [8:0]         pair_index;
  logic [14:0]        pair_tag;

  logic        store0_enable;
  logic        store0_write;
  logic [8:0]  store0_addr;
  logic [31:0] store0_wdata;
  logic [31:0] store0_rdata;
  logic        store1_enable;
  logic        store1_write;
  logic [8:0]  store1_addr;
  logic [31:0] store1_wdata;
  logic [31:0] store1_rdata;

  logic               coef_valid;
  logic signed [15:0] coef_ll;
  logic signed [15:0] coef_hl;
  logic signed [15:0] coef_lh;
  logic signed [15:0] coef_hh;
  logic [10:0]        coef_row;
  logic [8:0]         coef_col;
  logic               coef_last;
  logic [44:0]        payload;

  // Hold the frame geometry from its start token
  always_ff @(posedge clk) begin
    if (px_valid && px_kind == KIND_START) begin
      col_end <= 10'(px_width - 1'b1);
      row_end <= 12'(px_height - 1'b1);
    end
  end

  // Classify the row: vertical pair k = (row - 1) / 2
  assign token = px_kind != 2'd0;
  assign row_minus_one = px_row - 1'b1;
  assign row_tag = {row_minus_one[11:1], px_row == 12'd1 || px_row == 12'd2, px_row == row_end, px_row[0], px_row == 12'd0};
  assign token_payload = {3'd0, px_frame_no, px_height, px_width, px_kind};

  // Run the horizontal pass
  lifting_horizontal #(
    .SAMPLE_WIDTH(14),
    .INDEX_WIDTH (9),
    .TAG_WIDTH   (15)
  ) u_horizontal (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (px_valid),
    .in_token  (token),
    .in_sample (px_sample),
    .in_first  (px_col == 10'd0),
    .in_odd    (px_col[0]),
    .in_end    (px_col == col_end),
    .in_half   (px_col[9:1]),
    .in_tag    (token ? token_payload[14:0] : row_tag),
    .in_payload(token_payload[44:15]),
    .out_valid (pair_valid),
    .out_token (pair_token),
    .out_low   (pair_low),
    .out_high  (pair_high),
    .out_index (pair_index),
    .out_tag   (pair_tag),
    .busy      ()
  );

  // Run the vertical pass over the row stores
  lifting_vertical #(
    .SAMPLE_WIDTH(15),
    .SLOT_WIDTH  (16),
    .INDEX_WIDTH (9),
    .ROW_WIDTH   (11),
    .QUEUE_DEPTH (3)
  ) u_vertical (
    .clk            (clk),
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
    .out_valid      (coef_valid),
    .out_ll         (coef_ll),
    .out_hl         (coef_hl),
    .out_lh         (coef_lh),
    .out_hh         (coef_hh),
    .out_row        (coef_row),
    .out_col        (coef_col),
    .out_last       (coef_last),
    .out_token_valid(ctl1_valid),
    .out_payload    (payload),
    .busy           ()
  );

  sram_512x32 u_l1_store0 (
    .clk   (clk),
    .enable(store0_enable),
    .write (store0_write),
    .addr  (store0_addr),
    .wdata (store0_wdata),
    .rdata (store0_rdata)
  );

  sram_512x32 u_l1_store1 (
    .clk   (clk),
    .enable(store1_enable),
    .write (store1_write),
    .addr  (store1_addr),
    .wdata (store1_wdata),
    .rdata (store1_rdata)
  );

  // Drive the dispatcher and level 2 from the same registers
  assign l1_valid = coef_valid;
  assign l1_hl = coef_hl;
  assign l1_lh = coef_lh;
  assign l1_hh = coef_hh;
  assign l1_row = coef_row;
  assign l1_col = coef_col;
  assign l1_last = coef_last;

  assign ll1_valid = coef_valid;
  assign ll1_coef = coef_ll;
  assign ll1_row = coef_row;
  assign ll1_col = coef_col;
  assign ll1_last = coef_last;

  assign ctl1_kind = payload[1:0];
  assign ctl1_width = payload[12:2];
  assign ctl1_height = payload[25:13];
  assign ctl1_frame_no = payload[41:26];

endmodule
