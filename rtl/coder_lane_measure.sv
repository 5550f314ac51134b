// Coder lane group measure

module coder_lane_measure (
  input  logic [3:0][17:0] coef,
  output logic [3:0][17:0] magnitude,
  output logic [3:0]       negative,
  output logic [3:0]       nonzero,
  output logic [4:0]       count
);

  logic [17:0] combined;

  // Take magnitudes and signs
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      magnitude[k] = coef[k][17] ? 18'(-coef[k]) : coef[k];
      negative[k] = coef[k][17];
      nonzero[k] = |coef[k];
    end
  end

  // Find the bit length of the largest magnitude
  assign combined = magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3];

  always_comb begin
    count = 5'd0;
    for (int i = 0; i < 18; i++) begin
      if (combined[i]) count = 5'(i + 1);
    end
  end

endmodule
