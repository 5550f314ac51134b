// I/O ring Filler10000, behavioural

module sg13g2_Filler10000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
