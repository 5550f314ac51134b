// Lane write queue

module bank_write_queue #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  output logic        push_ready,
  input  logic [11:0] push_addr,
  input  logic [31:0] push_data,

  output logic        head_valid,
  output logic [11:0] head_addr,
  output logic [31:0] head_data,
  input  logic        pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][43:0]    entry;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS:0]     count;
  logic [POINTER_BITS:0]     next_count;
  logic                      push;

  assign push = push_valid && push_ready;
  assign next_count = count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);

  // Store pushed words
  always_ff @(posedge clk) begin
    if (push) entry[write_pointer] <= {push_addr, push_data};
  end

  // Move pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      push_ready <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      count <= next_count;
      push_ready <= next_count != (POINTER_BITS + 1)'(DEPTH);
    end
  end

  assign head_valid = count != '0;
  assign {head_addr, head_data} = entry[read_pointer];

endmodule
