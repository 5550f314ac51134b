diff -ruN a/rtl/framer_status.sv b/rtl/framer_status.sv
--- a/rtl/framer_status.sv
+++ b/rtl/framer_status.sv
@@ -23,11 +23,14 @@
   input  logic [10:0] drop_width,
   input  logic        ev_lane_overrun,
 
+  // Framer events
+  input  logic        ev_link_stall,
+
   // Packet generator
   input  logic        status_taken,
   input  logic        marker_taken,
 
-  output logic [5:0]  error_flags,
+  output logic [6:0]  error_flags,
   output logic [31:0] lost_count,
   output logic [15:0] dropped_count,
   output logic        status_pending,
@@ -44,7 +47,7 @@
   logic [24:0] lost_addend;
   logic [24:0] lost_addend_next;
   logic [32:0] lost_sum;
-  logic [5:0]  flag_events;
+  logic [6:0]  flag_events;
   logic        marker_start;
 
   // Run only while an event, a request or a packet needs the registers
@@ -61,6 +64,7 @@
                       | ev_segment_cut
                       | ev_precinct_dropped
                       | ev_lane_overrun
+                      | ev_link_stall
                       | lost_pending
                       | status_taken
                       | marker_taken;
@@ -73,7 +77,7 @@
   );
 
   // Sticky error flags
-  assign flag_events = {ev_lane_overrun, ev_bad_packet, ev_discarded, ev_truncated, ev_precinct_dropped, ev_segment_cut};
+  assign flag_events = {ev_link_stall, ev_lane_overrun, ev_bad_packet, ev_discarded, ev_truncated, ev_precinct_dropped, ev_segment_cut};
 
   always_ff @(posedge status_clk or negedge rst_n) begin
     if (!rst_n) error_flags <= '0;
diff -ruN a/rtl/output_framer.sv b/rtl/output_framer.sv
--- a/rtl/output_framer.sv
+++ b/rtl/output_framer.sv
@@ -81,7 +81,7 @@
   localparam logic [15:0] SYNC_MARKER = 16'hE7D3;
 
   // Status logic outputs
-  logic [5:0]  error_flags;
+  logic [6:0]  error_flags;
   logic [31:0] lost_count;
   logic [15:0] dropped_count;
   logic        status_pending;
@@ -129,6 +129,10 @@
   logic        fifo_wr_ready;
   logic        stage_written;
 
+  // Link stall watch
+  logic [15:0] stall_cycles;
+  logic        ev_link_stall;
+
   // Link FIFO and link side
   logic        fifo_rd_valid;
   logic [16:0] fifo_rd_data;
@@ -165,6 +169,7 @@
     .drop_index         (drop_index),
     .drop_width         (drop_width),
     .ev_lane_overrun    (ev_lane_overrun),
+    .ev_link_stall      (ev_link_stall),
     .status_taken       (status_taken),
     .marker_taken       (marker_taken),
     .error_flags        (error_flags),
@@ -222,7 +227,7 @@
           4'd5: header_word = {8'd0, cfg_clear_thr};
           4'd6: header_word = {8'd0, fill_level};
           4'd7: header_word = {8'd0, high_water};
-          4'd8: header_word = {10'd0, error_flags};
+          4'd8: header_word = {9'd0, error_flags};
           4'd9: header_word = lost_count[15:0];
           4'd10: header_word = lost_high;
           4'd11: header_word = dropped_count;
@@ -355,6 +360,18 @@
     else if (stage_written && !stage_crc_low) crc <= crc_step(crc, stage_word);
   end
 
+  // Count the cycles in a row that the link FIFO refuses the staged word
+  // The count runs on the free core clock, because the status unit's clock
+  // gate stays closed while the stage waits. It stops at its top, so that the
+  // event repeats every cycle for as long as the stall lasts.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) stall_cycles <= '0;
+    else if (stage_written) stall_cycles <= '0;
+    else if (stage_valid && stall_cycles != 16'hFFFF) stall_cycles <= stall_cycles + 1'b1;
+  end
+
+  assign ev_link_stall = stage_valid && !fifo_wr_ready && stall_cycles == 16'hFFFF;
+
   assign fifo_word = stage_crc_low ? ~crc[15:0]
                    : stage_crc_high ? ~crc[31:16]
                    : stage_word;
