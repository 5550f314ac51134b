// I/O ring Corner, behavioural

module sg13g2_Corner (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
