// I/O ring Filler4000, behavioural

module sg13g2_Filler4000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
