// Clocks and resets

module clock_reset (
  input  logic core_clk,
  input  logic pix_clk,
  input  logic link_clk,
  input  logic rst_n,
  input  logic test_mode,

  output logic core_clock,
  output logic pix_clock,
  output logic link_clock,
  output logic core_rst_n,
  output logic pix_rst_n,
  output logic link_rst_n
);

  assign core_clock = core_clk;

  // Put the pixel and link domains on the core clock in test mode
  clock_mux u_pix_clock_mux (
    .clk0   (pix_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(pix_clock)
  );

  clock_mux u_link_clock_mux (
    .clk0   (link_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(link_clock)
  );

  // Release each domain on its own clock
  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_pix_reset (
    .clk      (pix_clock),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(pix_rst_n)
  );

  reset_sync u_link_reset (
    .clk      (link_clock),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(link_rst_n)
  );

endmodule
