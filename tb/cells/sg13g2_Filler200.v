// I/O ring Filler200, behavioural

module sg13g2_Filler200 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
