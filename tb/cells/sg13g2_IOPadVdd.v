// Supply pad Vdd, behavioural

module sg13g2_IOPadVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
