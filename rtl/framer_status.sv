// Framer status logic

module framer_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Receiver events
  input  logic        ev_frame_end,
  input  logic        ev_bad_packet,
  input  logic        ev_truncated,
  input  logic        ev_discarded,
  input  logic        lost_add_valid,
  input  logic [23:0] lost_add,
  input  logic        cfg_clear,
  input  logic        cfg_status_req,

  // Buffer and dispatcher events
  input  logic        ev_segment_cut,
  input  logic        ev_precinct_dropped,
  input  logic [15:0] drop_frame_no,
  input  logic [9:0]  drop_index,
  input  logic [10:0] drop_width,
  input  logic        ev_lane_overrun,

  // Packet generator
  input  logic        status_taken,
  input  logic        marker_taken,

  output logic [5:0]  error_flags,
  output logic [31:0] lost_count,
  output logic [15:0] dropped_count,
  output logic        status_pending,
  output logic [1:0]  status_cause,
  output logic        marker_pending,
  output logic [15:0] marker_frame_no,
  output logic [9:0]  marker_index,
  output logic [15:0] marker_count
);

  logic        status_clk;
  logic        clock_enable;
  logic        lost_pending;
  logic [24:0] lost_addend;
  logic [24:0] lost_addend_next;
  logic [32:0] lost_sum;
  logic [5:0]  flag_events;
  logic        marker_start;

  // Run only while an event, a request or a packet needs the registers
  // Also run in reset, so that a simulation from a random state sees the reset
  // even where the reset net starts low and never has a falling edge.
  assign clock_enable = !rst_n
                      | ev_frame_end
                      | ev_bad_packet
                      | ev_truncated
                      | ev_discarded
                      | lost_add_valid
                      | cfg_clear
                      | cfg_status_req
                      | ev_segment_cut
                      | ev_precinct_dropped
                      | ev_lane_overrun
                      | lost_pending
                      | status_taken
                      | marker_taken;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  // Sticky error flags
  assign flag_events = {ev_lane_overrun, ev_bad_packet, ev_discarded, ev_truncated, ev_precinct_dropped, ev_segment_cut};

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) error_flags <= '0;
    else if (cfg_clear) error_flags <= flag_events;
    else error_flags <= error_flags | flag_events;
  end

  // Gather the lost samples of one cycle
  always_comb begin
    lost_addend_next = '0;
    if (lost_add_valid) lost_addend_next = {1'b0, lost_add};
    if (ev_precinct_dropped) lost_addend_next = lost_addend_next + {12'd0, drop_width, 2'b00};
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
      lost_addend <= '0;
    end else begin
      lost_pending <= lost_add_valid | ev_precinct_dropped;
      lost_addend <= lost_addend_next;
    end
  end

  // Add them a cycle later, saturating
  // A clear drops the sum gathered before it and keeps the one gathered with it.
  assign lost_sum = {1'b0, lost_count} + {8'd0, lost_addend};

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) lost_count <= '0;
    else if (cfg_clear) lost_count <= '0;
    else if (lost_pending) lost_count <= lost_sum[32] ? '1 : lost_sum[31:0];
  end

  // Count dropped precincts, saturating
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) dropped_count <= '0;
    else if (cfg_clear) dropped_count <= {15'd0, ev_precinct_dropped};
    else if (ev_precinct_dropped && dropped_count != 16'hFFFF) dropped_count <= dropped_count + 1'b1;
  end

  // Merge status requests until the packet starts
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) status_cause <= '0;
    else if (status_taken) status_cause <= {cfg_status_req, ev_frame_end};
    else status_cause <= status_cause | {cfg_status_req, ev_frame_end};
  end

  assign status_pending = |status_cause;

  // Merge drops into one marker until its count is sent
  assign marker_start = ev_precinct_dropped && (!marker_pending || marker_taken);

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
      marker_frame_no <= '0;
      marker_index <= '0;
      marker_count <= '0;
    end else begin
      marker_pending <= (marker_pending && !marker_taken) || ev_precinct_dropped;
      if (marker_start) begin
        marker_frame_no <= drop_frame_no;
        marker_index <= drop_index;
        marker_count <= 16'd1;
      end else if (ev_precinct_dropped && marker_count != 16'hFFFF) begin
        marker_count <= marker_count + 1'b1;
      end
    end
  end

endmodule
