// I/O ring Filler400, behavioural

module sg13g2_Filler400 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
