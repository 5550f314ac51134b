// Inverter cell, behavioural

module sg13g2_inv_2 (Y, A);
  output Y;
  input  A;

  assign Y = ~A;
endmodule
