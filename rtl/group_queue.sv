// Coefficient group queue

module group_queue #(
  parameter int COEF_WIDTH = 16,
  parameter int DEPTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Coefficients along the row
  input  logic                  coef_valid,
  input  logic [1:0]            coef_position,
  input  logic [COEF_WIDTH-1:0] coef,
  input  logic                  group_first,
  input  logic                  group_last,
  input  logic [1:0]            group_entry,

  // Segment close
  input  logic                  close_valid,
  input  logic [1:0]            close_entry,
  output logic                  close_taken,

  // Head of the queue
  output logic                  head_valid,
  output logic                  head_first,
  output logic                  head_last,
  output logic                  head_close,
  output logic [1:0]            head_entry,
  output logic [3:0][17:0]      head_coef,
  input  logic                  pop,

  output logic                  overrun
);

  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  typedef struct packed {
    logic                       close;
    logic                       first;
    logic                       last;
    logic [1:0]                 entry;
    logic [3:0][COEF_WIDTH-1:0] coef;
  } group_t;

  logic [2:0][COEF_WIDTH-1:0] held;
  group_t                     slots [DEPTH];
  group_t                     incoming;
  group_t                     head;
  logic [POINTER_WIDTH-1:0]   write_pointer;
  logic [POINTER_WIDTH-1:0]   read_pointer;
  logic [COUNT_WIDTH-1:0]     count;
  logic                       group_push;
  logic                       room;
  logic                       push;

  // Hold the first three coefficients of a group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (coef_valid && coef_position != 2'd3) begin
      held[coef_position] <= coef;
    end
  end

  // Queue the group with its fourth coefficient, or a close
  // A close carries whatever coefficients are at hand: the lane ignores them.
  assign group_push = coef_valid && coef_position == 2'd3;
  assign room = count != COUNT_WIDTH'(DEPTH) || pop;
  assign close_taken = close_valid && !group_push && room;
  assign push = (group_push && room) || close_taken;
  assign overrun = group_push && !room;

  assign incoming.close = !group_push;
  assign incoming.first = group_push && group_first;
  assign incoming.last = group_push && group_last;
  assign incoming.entry = group_push ? group_entry : close_entry;
  assign incoming.coef = {coef, held[2], held[1], held[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) slots[i] <= '0;
    end else if (push) begin
      slots[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // Show the head, sign-extended
  assign head = slots[read_pointer];
  assign head_valid = count != '0;
  assign head_first = head.first;
  assign head_last = head.last;
  assign head_close = head.close;
  assign head_entry = head.entry;

  for (genvar i = 0; i < 4; i++) begin : gen_extend
    assign head_coef[i] = 18'(signed'(head.coef[i]));
  end

endmodule
