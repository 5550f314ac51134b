// Delay cell, behavioural

module sg13g2_dlygate4sd3_1 (X, A);
  output X;
  input  A;

  assign X = A;
endmodule
