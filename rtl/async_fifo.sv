// Asynchronous FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_binary;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic                wr_alive;
  logic                rd_alive;
  logic                wr_alive_at_rd;
  logic                rd_alive_at_wr;
  logic                full;
  logic                empty;

  // Mark each side out of reset
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) wr_alive <= 1'b0;
    else wr_alive <= 1'b1;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) rd_alive <= 1'b0;
    else rd_alive <= 1'b1;
  end

  // Cross pointers and liveness
  sync_cell #(.WIDTH(DEPTH_LOG2 + 2)) u_sync_to_wr (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    ({rd_gray, rd_alive}),
    .q    ({rd_gray_at_wr, rd_alive_at_wr})
  );

  sync_cell #(.WIDTH(DEPTH_LOG2 + 2)) u_sync_to_rd (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    ({wr_gray, wr_alive}),
    .q    ({wr_gray_at_rd, wr_alive_at_rd})
  );

  // Write side
  assign full = wr_gray == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};
  assign wr_ready = wr_alive && rd_alive_at_wr && !full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray <= (wr_binary + 1'b1) ^ ((wr_binary + 1'b1) >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // Read side
  assign empty = rd_gray == wr_gray_at_rd;
  assign rd_valid = rd_alive && wr_alive_at_rd && !empty;
  assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray <= (rd_binary + 1'b1) ^ ((rd_binary + 1'b1) >> 1);
    end
  end

endmodule
