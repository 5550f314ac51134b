// Spill buffer bank station

module bank_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [8:0]  req_addr,
  input  logic [31:0] req_wdata,

  output logic        rdata_valid,
  output logic [31:0] rdata
);

  logic        station_clk;
  logic        clock_enable;
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        read_issued;
  logic [31:0] sram_rdata;

  // Run the clock while a request arrives, the SRAM works or data is due
  // Run in reset too, so that every register sees it from any start state
  assign clock_enable = !rst_n || req_valid || access_valid || read_issued || rdata_valid;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (station_clk)
  );

  // Request register
  always_ff @(posedge station_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= req_valid;
      access_write <= req_write;
    end
  end

  always_ff @(posedge station_clk) begin
    access_addr <= req_addr;
    access_wdata <= req_wdata;
  end

  // Bank macro
  sram_512x32 u_sram (
    .clk   (station_clk),
    .enable(access_valid),
    .write (access_write),
    .addr  (access_addr),
    .wdata (access_wdata),
    .rdata (sram_rdata)
  );

  // Read data register at the macro
  always_ff @(posedge station_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      read_issued <= access_valid && !access_write;
      rdata_valid <= read_issued;
    end
  end

  always_ff @(posedge station_clk) begin
    rdata <= sram_rdata;
  end

endmodule
