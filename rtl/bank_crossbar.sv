// Spill buffer crossbar

module bank_crossbar #(
  parameter int N_LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [N_LANES-1:0]            wr_valid,
  output logic [N_LANES-1:0]            wr_ready,
  input  logic [N_LANES-1:0][11:0]      wr_addr,
  input  logic [N_LANES-1:0][31:0]      wr_data,
  output logic [N_LANES-1:0]            wr_idle,

  input  logic                          rd_valid,
  input  logic [11:0]                   rd_addr,
  output logic                          rd_data_valid,
  output logic [31:0]                   rd_data,

  output logic [7:0]                    bank_req_valid,
  output logic [7:0]                    bank_req_write,
  output logic [7:0][8:0]               bank_req_addr,
  output logic [7:0][31:0]              bank_req_wdata,
  input  logic [7:0]                    bank_rdata_valid,
  input  logic [7:0][31:0]              bank_rdata
);

  localparam int LANE_BITS = N_LANES > 1 ? $clog2(N_LANES) : 1;

  logic [N_LANES-1:0]         head_valid;
  logic [N_LANES-1:0][11:0]   head_addr;
  logic [N_LANES-1:0][31:0]   head_data;
  logic [N_LANES-1:0]         lane_pop;

  logic [7:0][N_LANES-1:0]    bank_request;
  logic [7:0][N_LANES-1:0]    bank_grant;
  logic [7:0]                 reader_hit;
  logic [7:0][LANE_BITS-1:0]  last_lane;
  logic [7:0][LANE_BITS-1:0]  grant_index;
  logic [7:0][8:0]            next_addr;
  logic [7:0][31:0]           next_wdata;

  logic [7:0][N_LANES-1:0]    launch_lane;
  logic [7:0][N_LANES-1:0]    station_lane;
  logic [N_LANES-1:0]         lane_in_flight;

  // Lane queues
  for (genvar lane = 0; lane < N_LANES; lane++) begin : gen_queue
    bank_write_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push_valid(wr_valid[lane]),
      .push_ready(wr_ready[lane]),
      .push_addr (wr_addr[lane]),
      .push_data (wr_data[lane]),
      .head_valid(head_valid[lane]),
      .head_addr (head_addr[lane]),
      .head_data (head_data[lane]),
      .pop       (lane_pop[lane])
    );
  end

  // Sort queue heads by bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      reader_hit[bank] = rd_valid && rd_addr[2:0] == 3'(bank);
      for (int lane = 0; lane < N_LANES; lane++) begin
        bank_request[bank][lane] = head_valid[lane] && head_addr[lane][2:0] == 3'(bank);
      end
    end
  end

  // Round robin among lanes, after the reader
  for (genvar bank = 0; bank < 8; bank++) begin : gen_arbiter
    round_robin_pick #(.N(N_LANES)) u_pick (
      .request(reader_hit[bank] ? '0 : bank_request[bank]),
      .last   (last_lane[bank]),
      .grant  (bank_grant[bank])
    );
  end

  always_comb begin
    lane_pop = '0;
    for (int bank = 0; bank < 8; bank++) begin
      lane_pop = lane_pop | bank_grant[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (bank_grant[bank][lane]) last_lane[bank] <= LANE_BITS'(lane);
        end
      end
    end
  end

  // Crossbar register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req_valid <= '0;
      bank_req_write <= '0;
      launch_lane <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_req_valid[bank] <= reader_hit[bank] || |bank_grant[bank];
        bank_req_write[bank] <= !reader_hit[bank];
        launch_lane[bank] <= bank_grant[bank];
      end
    end
  end

  // Steer the winning word to each bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      grant_index[bank] = '0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (bank_grant[bank][lane]) grant_index[bank] = LANE_BITS'(lane);
      end
      next_addr[bank] = reader_hit[bank] ? rd_addr[11:3] : head_addr[grant_index[bank]][11:3];
      next_wdata[bank] = head_data[grant_index[bank]];
    end
  end

  always_ff @(posedge clk) begin
    bank_req_addr <= next_addr;
    bank_req_wdata <= next_wdata;
  end

  // Track writes in the station request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) station_lane <= '0;
    else station_lane <= launch_lane;
  end

  always_comb begin
    lane_in_flight = '0;
    for (int bank = 0; bank < 8; bank++) begin
      lane_in_flight = lane_in_flight | launch_lane[bank] | station_lane[bank];
    end
  end

  assign wr_idle = ~(head_valid | lane_in_flight);

  // Return read data from the one station that holds it
  always_comb begin
    rd_data_valid = |bank_rdata_valid;
    rd_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_rdata_valid[bank]) rd_data = rd_data | bank_rdata[bank];
    end
  end

endmodule
