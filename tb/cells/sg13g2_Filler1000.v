// I/O ring Filler1000, behavioural

module sg13g2_Filler1000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
