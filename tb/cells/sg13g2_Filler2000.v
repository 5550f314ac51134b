// I/O ring Filler2000, behavioural

module sg13g2_Filler2000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
