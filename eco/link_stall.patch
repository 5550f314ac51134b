diff -ruN -x build a/rtl/framer_status.sv b/rtl/framer_status.sv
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
diff -ruN -x build a/rtl/output_framer.sv b/rtl/output_framer.sv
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
diff -ruN -x build a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -68,8 +68,14 @@
        dropped precinct. One marker packet names the first dropped precinct
        and counts every drop, and the status packet's dropped count, lost
        count and flags agree with the precincts that did arrive. A following
+       frame is bit-exact. Then ``link_ready`` is held low inside the packet
+       of a 1,024 x 4 precinct, first for 65,280 core cycles and then, in a
+       second such frame, for 65,792. The first stall must set no flag and
+       leave ``stat_error`` low. The second must set ``link_stall`` and raise
+       ``stat_error``, and a clear must drop both. The run notes the core
+       cycles from the fall of ``link_ready`` to ``link_stall``, and a last
        frame is bit-exact.
-     - ``edges_6``, ``edges_7``
+     - ``edges_6``, ``edges_7``, ``edges_4``, ``edges_5``
    * - ``lastpause``
      - The workload frame with ``link_ready`` low from the first sample of the
        last row until the alarm rises. The alarm must rise, every precinct is
diff -ruN -x build a/tb/eudialyte_tb.sv b/tb/eudialyte_tb.sv
--- a/tb/eudialyte_tb.sv
+++ b/tb/eudialyte_tb.sv
@@ -26,6 +26,12 @@
   localparam int DISCARDED = 'h08;
   localparam int BAD_PACKET = 'h10;
   localparam int LANE_OVERRUN = 'h20;
+  localparam int LINK_STALL = 'h40;
+
+  // Core cycles of refused link FIFO writes that set link_stall, and the
+  // margin of the stalls held around it at the pins
+  localparam int STALL_CYCLES = 65536;
+  localparam int STALL_MARGIN = 256;
 
   // Phase relations of a reset release, and the least distance between edges compared
   localparam int PIXEL_BINDS = 0;
@@ -522,9 +528,28 @@
                    u_receiver.precincts_exact, u_receiver.most_words_after_ready_fall));
   endtask
 
-  // Run 4: long link stall at W = 64
+  // Hold link_ready low inside a precinct packet for a number of core cycles
+  // Returns the core edge after the fall at which stat_error rose, 0 if it stayed low.
+  task automatic stall_in_packet(input int cycles, output int error_edge);
+    wait (u_receiver.in_packet && u_receiver.packet_fill >= 200);
+    #(0.37);
+    if (stat_error) fail("stat_error high before the stall");
+    link_stall = 1'b1;
+    error_edge = 0;
+    for (int i = 1; i <= cycles; i++) begin
+      @(posedge core_clk);
+      #(0.01);
+      if (stat_error && error_edge == 0) error_edge = i;
+    end
+    link_stall = 1'b0;
+    note($sformatf("link_ready low for %0d core cycles inside a precinct packet", cycles));
+  endtask
+
+  // Run 4: long link stall at W = 64, then stalls around the link_stall window
   task automatic run_stall();
     int rises_before;
+    int errors_before;
+    int error_edge;
     int first_row;
     realtime rise_time;
     realtime drop_time;
@@ -573,8 +598,44 @@
     send_settings(64, 24);
     send_frame("edges_7", 2048);
     wait_drained("stall", 100.0);
-    pass($sformatf("alarm %0.1f ns ahead of the first drop, marker of %0d drops agrees, next frame bit-exact",
-                   drop_time - rise_time, dropped));
+    send_command(CLEAR);
+
+    // Stall inside a precinct packet just short of the link_stall window
+    errors_before = u_monitor.error_rises;
+    load_case("edges_4", 4096, 2);
+    send_settings(1024, 4);
+    send_frame("edges_4", 4096);
+    stall_in_packet(STALL_CYCLES - STALL_MARGIN, error_edge);
+    if (error_edge != 0) fail($sformatf("stat_error rose %0d core cycles into a stall of %0d", error_edge,
+                                        STALL_CYCLES - STALL_MARGIN));
+    wait_drained("stall below the window", 100.0);
+    read_status("stall below the window");
+    check_status("stall below the window", 2, 1024, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
+    if (u_monitor.error_rises != errors_before) fail("stat_error rose after a stall below the window");
+
+    // Stall just beyond the window: link_stall sets and a clear drops it
+    load_case("edges_5", 8192, 3);
+    send_settings(1024, 4);
+    send_frame("edges_5", 8192);
+    stall_in_packet(STALL_CYCLES + STALL_MARGIN, error_edge);
+    if (error_edge == 0) fail($sformatf("stat_error low after a stall of %0d core cycles", STALL_CYCLES + STALL_MARGIN));
+    if (error_edge <= STALL_CYCLES) fail($sformatf("stat_error rose %0d core cycles after link_ready fell", error_edge));
+    note($sformatf("stat_error rose at core edge %0d after link_ready fell, so link_stall was set at edge %0d",
+                   error_edge, error_edge - 1));
+    wait_drained("stall beyond the window", 100.0);
+    read_status("stall beyond the window");
+    check_status("stall beyond the window", 3, 1024, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0, LINK_STALL, 0, 0);
+    send_command(CLEAR);
+    read_status("link_stall cleared");
+    check_status("link_stall cleared", 3, 1024, 4, DEFAULT_ALARM, DEFAULT_CLEAR, 0, 0, 0, 0);
+
+    // Check that the frame after the stall goes through whole
+    load_case("edges_7", 2048, 4);
+    send_settings(64, 24);
+    send_frame("edges_7", 2048);
+    wait_drained("after link_stall", 100.0);
+    pass({$sformatf("alarm %0.1f ns ahead of the first drop, marker of %0d drops agrees, ", drop_time - rise_time, dropped),
+          $sformatf("link_stall set %0d core cycles after link_ready fell, next frames bit-exact", error_edge - 1)});
   endtask
 
   // Run 5: link pause in the last row of the workload
@@ -1278,6 +1339,7 @@
     case (test_name)
       "rate": pix_period = core_period;
       "workload", "lastpause", "resets", "pagecut": watchdog_us = 1500.0;
+      "stall": watchdog_us = 2500.0;
       default: watchdog_us = 1000.0;
     endcase
     if (inject == "watchdog") watchdog_us = 20.0;
diff -ruN -x build a/tests/framer/framer_tb.sv b/tests/framer/framer_tb.sv
--- a/tests/framer/framer_tb.sv
+++ b/tests/framer/framer_tb.sv
@@ -11,6 +11,7 @@
   logic clk = 1'b0;
   logic link_clk = 1'b0;
   logic link_running = 1'b1;
+  logic link_manual = 1'b0;
   logic raw_rst_n = 1'b0;
   logic rst_n;
   logic link_rst_n;
@@ -21,7 +22,7 @@
     #1.7;
     forever begin
       #5.0;
-      link_clk = link_running ? ~link_clk : 1'b0;
+      if (!link_manual) link_clk = link_running ? ~link_clk : 1'b0;
     end
   end
 
@@ -264,10 +265,17 @@
     return result;
   endfunction
 
+  logic [15:0] status_flags = '0;
+  int          status_seen = 0;
+
   task automatic check_packet();
     logic [31:0] crc;
     int          count;
     if (packet.size() < 6) fail($sformatf("packet of %0d words", packet.size()));
+    if (packet[0] == 16'hE7D2 && packet.size() == 15) begin
+      status_flags = packet[8];
+      status_seen++;
+    end
     crc = '1;
     for (int i = 0; i < packet.size() - 2; i++) crc = crc_step(crc, packet[i]);
     if ({packet[packet.size() - 1], packet[packet.size() - 2]} != ~crc) fail($sformatf("packet %0d CRC", packets_checked));
@@ -336,6 +344,111 @@
     if (ev_precinct_dropped && marker_model && dut.state != dut.IDLE && dut.kind == dut.MARKER) drops_during_marker++;
   end
 
+  // Count the core cycles in a row in which the link FIFO refuses the staged word
+  localparam int STALL_CYCLES = 65536;
+
+  int refused_run = 0;
+  int last_refused_run = 0;
+  int released_run = 0;
+  bit stall_model = 1'b0;
+  bit stall_event;
+  event cycle_counted;
+
+  always @(negedge clk) begin
+    if (!rst_n) begin
+      refused_run = 0;
+      stall_model = 1'b0;
+    end else begin
+      // Compare the flag set by the cycles before with the model
+      if (dut.error_flags[6] !== stall_model) begin
+        fail($sformatf("link_stall flag %b, expected %b, %0d refused cycles in a row", dut.error_flags[6], stall_model,
+                       refused_run));
+      end
+
+      // Count this cycle and update the model at its end
+      stall_event = 1'b0;
+      if (dut.stage_valid && !dut.fifo_wr_ready) begin
+        refused_run++;
+        stall_event = refused_run >= STALL_CYCLES;
+      end else if (dut.stage_valid) begin
+        last_refused_run = refused_run;
+        refused_run = 0;
+      end
+      stall_model = stall_event || (stall_model && !cfg_clear);
+    end
+    -> cycle_counted;
+  end
+
+  // Wait for a number of refused cycles in a row, at the end of the last one
+  task automatic wait_refused(input int count);
+    int previous;
+    previous = refused_run;
+    while (refused_run < count) begin
+      @(cycle_counted);
+      if (refused_run <= previous && previous != 0) fail($sformatf("stall ended after %0d refused cycles", previous));
+      previous = refused_run;
+    end
+    if (refused_run != count) fail($sformatf("%0d refused cycles, wanted to stop at %0d", refused_run, count));
+    @(posedge clk);
+    #1;
+  endtask
+
+  // Queue three status packets with link_clk stopped: 32 words fill the link
+  // FIFO, and word 2 of the third packet waits in the stage.
+  task automatic fill_link_fifo();
+    for (int i = 0; i < 3; i++) begin
+      cfg_status_req = 1'b1;
+      cycle();
+      cycle();
+      while (dut.status_pending) cycle();
+    end
+    repeat (40) cycle();
+    if (!dut.stage_valid || dut.fifo_wr_ready) fail("the link FIFO takes words with link_clk stopped");
+  endtask
+
+  // Step link_clk by hand twice, so that the link side sees the waiting words
+  task automatic prime_link();
+    link_manual = 1'b1;
+    repeat (2) begin
+      link_clk = 1'b1;
+      #5.0;
+      link_clk = 1'b0;
+      #5.0;
+    end
+    link_manual = 1'b0;
+  endtask
+
+  // Release a stall after exactly count refused cycles
+  // The first pop goes 2 ns after the core edge that ends cycle count - 2.
+  // Its read pointer passes the two synchronizer flops on the next two core
+  // edges, so the stage waits two more cycles and is written in the third.
+  task automatic release_after(input int count);
+    wait_refused(count - 2);
+    #1.0;
+    link_manual = 1'b1;
+    link_clk = 1'b1;
+    #5.0;
+    link_clk = 1'b0;
+    #5.0;
+    link_running = 1'b1;
+    link_manual = 1'b0;
+    while (refused_run != 0) cycle();
+    released_run = last_refused_run;
+    if (last_refused_run != count) fail($sformatf("stall released after %0d refused cycles, not %0d", last_refused_run,
+                                                  count));
+  endtask
+
+  // Request a status packet and check its flags
+  task automatic expect_status_flags(input logic [15:0] flags, input string where);
+    int received;
+    received = status_seen;
+    cfg_status_req = 1'b1;
+    cycle();
+    wait_drained();
+    if (status_seen != received + 1) fail($sformatf("%s: %0d status packets", where, status_seen - received));
+    if (status_flags != flags) fail($sformatf("%s: status flags %02h, expected %02h", where, status_flags, flags));
+  endtask
+
   int alarm_cycles;
 
   initial begin
@@ -484,6 +597,91 @@
     repeat (10) cycle();
     if (stat_busy) fail("stat_busy high when idle");
 
+    // Link stall: 65,535 refused cycles set nothing
+    link_mode = 2;
+    link_ready = 1'b1;
+    cfg_clear = 1'b1;
+    cycle();
+    wait_drained();
+    link_running = 1'b0;
+    repeat (4) cycle();
+    fill_link_fifo();
+    prime_link();
+    release_after(STALL_CYCLES - 1);
+    repeat (4) cycle();
+    if (dut.error_flags[6] || stat_error) fail("link_stall or stat_error set after 65,535 refused cycles");
+    wait_drained();
+    if (status_flags != 16'h0000) fail($sformatf("status flags %02h after 65,535 refused cycles", status_flags));
+    $display("framer bench: stall of %0d cycles sets no flag", released_run);
+
+    // Link stall: 65,536 refused cycles set the flag
+    link_running = 1'b0;
+    repeat (4) cycle();
+    fill_link_fifo();
+    prime_link();
+    release_after(STALL_CYCLES);
+    repeat (4) cycle();
+    if (!dut.error_flags[6] || !stat_error) fail("link_stall or stat_error low after 65,536 refused cycles");
+    wait_drained();
+    if (status_flags != 16'h0040) fail($sformatf("status flags %02h after 65,536 refused cycles", status_flags));
+    if (!stat_error) fail("stat_error low with link_stall set");
+    $display("framer bench: stall of %0d cycles sets link_stall", released_run);
+
+    // Clear once the link runs again
+    cfg_clear = 1'b1;
+    cycle();
+    repeat (3) cycle();
+    if (stat_error) fail("stat_error high after clearing link_stall");
+    expect_status_flags(16'h0000, "link_stall cleared");
+
+    // Clear in the cycle of the first stall event, and again while the stall lasts
+    link_running = 1'b0;
+    repeat (4) cycle();
+    fill_link_fifo();
+    wait_refused(STALL_CYCLES - 1);
+    if (dut.error_flags[6]) fail("link_stall set before the stall event");
+    cfg_clear = 1'b1;
+    cycle();
+    repeat (100) cycle();
+    cfg_clear = 1'b1;
+    cycle();
+    repeat (3) cycle();
+    if (!dut.error_flags[6] || !stat_error) fail("a clear during a stall dropped link_stall or stat_error");
+    link_running = 1'b1;
+    wait_drained();
+    if (status_flags != 16'h0040) fail($sformatf("status flags %02h after a clear during a stall", status_flags));
+    cfg_clear = 1'b1;
+    cycle();
+    repeat (3) cycle();
+    if (stat_error) fail("stat_error high after clearing link_stall");
+    expect_status_flags(16'h0000, "link_stall cleared after the stall");
+    $display("framer bench: clears with a stall event keep link_stall, clear after the stall drops it");
+
+    // Core reset starts the count again
+    link_running = 1'b0;
+    repeat (4) cycle();
+    fill_link_fifo();
+    wait_refused(40000);
+    raw_rst_n = 1'b0;
+    #40;
+    raw_rst_n = 1'b1;
+    repeat (4) cycle();
+    if (!rst_n || link_rst_n) fail("reset release order");
+    cfg_status_req = 1'b1;
+    cycle();
+    wait_refused(STALL_CYCLES - 1);
+    if (dut.error_flags[6] || stat_error) fail("link_stall counted refused cycles from before the reset");
+    wait_refused(STALL_CYCLES);
+    repeat (4) cycle();
+    if (!dut.error_flags[6] || !stat_error) fail("link_stall or stat_error low after 65,536 refused cycles from reset");
+    link_running = 1'b1;
+    wait_drained();
+    if (status_flags != 16'h0040) fail($sformatf("status flags %02h after a stall in link reset", status_flags));
+    cfg_clear = 1'b1;
+    cycle();
+    expect_status_flags(16'h0000, "link_stall cleared after reset");
+    $display("framer bench: core reset restarts the stall count");
+
     if (expected_pointer != int'(expected[0]) + 1) fail($sformatf("%0d of %0d expected words seen", expected_pointer - 1, expected[0]));
     $display("framer bench: %0d packets, at most %0d words after link_ready fell", packets_checked, most_words_after_fall);
     $display("FRAMER BENCH PASS");
@@ -491,7 +689,7 @@
   end
 
   initial begin
-    #5ms;
+    #10ms;
     fail("watchdog");
   end
 
diff -ruN -x build a/tests/framer/gen_expected.py b/tests/framer/gen_expected.py
--- a/tests/framer/gen_expected.py
+++ b/tests/framer/gen_expected.py
@@ -20,6 +20,7 @@
 TRUNCATED = 1 << 2
 BAD_PACKET = 1 << 4
 LANE_OVERRUN = 1 << 5
+LINK_STALL = 1 << 6
 
 
 def crc_words(words):
@@ -110,10 +111,10 @@
     # Clear with an event in the same cycle
     packets.append(status_packet(9, BAD_PACKET, 0x50, 0, 2))
 
-    # Saturation during a stalled link
+    # Saturation during a stalled link, which lasts long enough to set link_stall
     packets.append(precinct_packet(precincts[8]))
     packets.append(marker_packet(11, 0, 0xFFFF))
-    packets.append(status_packet(9, BAD_PACKET | PRECINCT_DROPPED, 0xFFFFFFFF, 0xFFFF, 2))
+    packets.append(status_packet(9, BAD_PACKET | PRECINCT_DROPPED | LINK_STALL, 0xFFFFFFFF, 0xFFFF, 2))
 
     # After a reset with the link clock stopped
     packets.append(precinct_packet(precincts[9]))
@@ -122,6 +123,16 @@
     # Random drops around the last precincts; the bench checks markers itself
     packets += [precinct_packet(precinct) for precinct in precincts[10:]]
 
+    # Link stalls behind three status packets; the third shows the flag once the stall ends
+    cleared = status_packet(0, 0, 0, 0, 2)
+    stalled = status_packet(0, LINK_STALL, 0, 0, 2)
+    packets += [cleared] * 3
+    packets += [cleared, cleared, stalled, cleared]
+    packets += [cleared, cleared, stalled, cleared]
+
+    # Stall after a core reset, whose packets are lost with the FIFO
+    packets += [stalled, cleared]
+
     if broken:
         packets[0][-2] ^= 0x0001
 
