// Reset synchronizer with test bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode: the pin drives the reset directly
  // A mux cell, so that functional mode cuts the pin off structurally too.
  clock_mux u_bypass (
    .clk0   (stage2),
    .clk1   (rst_n_in),
    .select (test_mode),
    .clk_out(rst_n_out)
  );

endmodule
