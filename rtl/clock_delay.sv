// Forwarded clock inversion and delay

module clock_delay #(
  parameter int STAGES = 3
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [STAGES:0] chain;

  // Invert first: the forwarded clock rises mid-word
  sg13g2_inv_2 u_invert (
    .A(clk_in),
    .Y(chain[0])
  );

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    sg13g2_dlygate4sd3_1 u_delay (
      .A(chain[stage]),
      .X(chain[stage+1])
    );
  end

  sg13g2_buf_4 u_drive (
    .A(chain[STAGES]),
    .X(clk_out)
  );

endmodule
