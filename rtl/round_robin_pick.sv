// Round robin pick

module round_robin_pick #(
  parameter int N = 4,
  parameter int INDEX_BITS = N > 1 ? $clog2(N) : 1
) (
  input  logic [N-1:0]          request,
  input  logic [INDEX_BITS-1:0] last,
  output logic [N-1:0]          grant
);

  logic [N-1:0] later_request;
  logic [N-1:0] pick_from;

  // Prefer requesters after the last winner, then wrap around
  always_comb begin
    for (int index = 0; index < N; index++) begin
      later_request[index] = request[index] && index > int'(last);
    end
  end

  assign pick_from = later_request != '0 ? later_request : request;
  assign grant = pick_from & (~pick_from + 1'b1);

endmodule
