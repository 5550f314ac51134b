// Buffer cell, behavioural

module sg13g2_buf_4 (X, A);
  output X;
  input  A;

  assign X = A;
endmodule
