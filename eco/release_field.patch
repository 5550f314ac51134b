diff -ruN -x build a/rtl/output_framer.sv b/rtl/output_framer.sv
--- a/rtl/output_framer.sv
+++ b/rtl/output_framer.sv
@@ -80,6 +80,10 @@
   localparam logic [15:0] SYNC_STATUS = 16'hE7D2;
   localparam logic [15:0] SYNC_MARKER = 16'hE7D3;
 
+  // Release in status word 12
+  localparam logic [3:0] RELEASE_MAJOR = 4'd1;
+  localparam logic [3:0] RELEASE_MINOR = 4'd2;
+
   // Status logic outputs
   logic [6:0]  error_flags;
   logic [31:0] lost_count;
@@ -231,6 +235,7 @@
           4'd9: header_word = lost_count[15:0];
           4'd10: header_word = lost_high;
           4'd11: header_word = dropped_count;
+          4'd12: header_word = {RELEASE_MAJOR, RELEASE_MINOR, 6'd0, sent_cause};
           default: header_word = {14'd0, sent_cause};
         endcase
       end
diff -ruN -x build a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -175,7 +175,9 @@
        a fall of ``link_ready``. Every packet has a known sync word, the length
        its header gives and a correct CRC-32. Precinct packets are compared
        word by word with the expected ones, in order. No status packet may
-       show the error flag ``lane_overrun``. Status and marker packets are
+       show the error flag ``lane_overrun``. Word 12 of every status packet
+       must hold the release field 0x12 in bits 15:8 (release 1.2), zero in
+       bits 7:2 and at least one cause bit. Status and marker packets are
        kept for the run to judge.
    * - ``status_monitor``
      - Samples the status pins on the rising edge of ``core_clk``. No unknown
@@ -184,7 +186,8 @@
 
 Every run ends with a status request, and the error flag ``lane_overrun``
 must be clear in that status packet. No run offers more than one sample per
-core cycle, so no lane may lose a group in any of them.
+core cycle, so no lane may lose a group in any of them. The run then notes how
+many status packets had their word 12 checked.
 
 Frame numbers in the expected files count from 0 in the model's own runs. When
 a run sends a case at another position, the testbench renumbers the expected
diff -ruN -x build a/tb/eudialyte_tb.sv b/tb/eudialyte_tb.sv
--- a/tb/eudialyte_tb.sv
+++ b/tb/eudialyte_tb.sv
@@ -217,6 +217,7 @@
       fail($sformatf("error flags %h at the end of the run show a lane overrun", status[8]));
     end
     note("lane_overrun clear at the end of the run");
+    note($sformatf("word 12 of %0d status packets shows release 1.2 and a cause", u_receiver.release_checked));
     $display("[%t] %s: %s", $realtime, test_name, summary);
     $display("BENCH PASS");
     $finish;
@@ -330,7 +331,7 @@
       if (i == 7 || (i == 6 && fill < 0)) continue;
       if (int'(words[i]) != expected[i]) return $sformatf("status %s is %0d, expected %0d", names[i], words[i], expected[i]);
     end
-    if (!words[12][1]) return $sformatf("status cause %0d lacks the request bit", words[12]);
+    if (!words[12][1]) return $sformatf("status cause %0d lacks the request bit", words[12][1:0]);
     if (error_pin !== (flags != 0)) return $sformatf("stat_error is %b with error flags %h", error_pin, flags);
     return "";
   endfunction
diff -ruN -x build a/tb/link_receiver.sv b/tb/link_receiver.sv
--- a/tb/link_receiver.sv
+++ b/tb/link_receiver.sv
@@ -23,6 +23,9 @@
   localparam int MARKER_WORDS = 6;
   localparam int LANE_OVERRUN = 'h20;
 
+  // Release field of status word 12, major release 1 and minor release 2
+  localparam logic [7:0] RELEASE_FIELD = 8'h12;
+
   localparam int WAITING = 0;
   localparam int EXACT = 1;
   localparam int LOSSY = 2;
@@ -67,6 +70,7 @@
   int status_received = 0;
   int status_requested = 0;
   int status_frame_end = 0;
+  int release_checked = 0;
   logic [15:0] status_last [STATUS_WORDS];
   int markers_received = 0;
   int marker_dropped_total = 0;
@@ -382,13 +386,21 @@
         if ((int'(packet[8]) & LANE_OVERRUN) != 0) begin
           fail($sformatf("status packet with error flags %h shows a lane overrun", packet[8]));
         end
+
+        // Check the release field and the cause in word 12
+        if (packet[12][15:8] != RELEASE_FIELD || packet[12][7:2] != 6'd0 || packet[12][1:0] == 2'd0) begin
+          fail($sformatf("status word 12 is %h, expected release field %h, bits 7:2 zero and a cause", packet[12],
+                         RELEASE_FIELD));
+        end
+        release_checked++;
+
         for (int i = 0; i < STATUS_WORDS; i++) status_last[i] = packet[i];
         status_received++;
         if (packet[12][0]) status_frame_end++;
         if (packet[12][1]) status_requested++;
-        $display("[%t] link: status frame %0d size %0dx%0d thresholds %0d/%0d fill %0d high %0d flags %h lost %0d dropped %0d cause %0d",
+        $display("[%t] link: status frame %0d size %0dx%0d thresholds %0d/%0d fill %0d high %0d flags %h lost %0d dropped %0d cause %0d release %h",
                  $realtime, packet[1], packet[2], packet[3], packet[4], packet[5], packet[6],
-                 packet[7], packet[8], {packet[10], packet[9]}, packet[11], packet[12]);
+                 packet[7], packet[8], {packet[10], packet[9]}, packet[11], packet[12][1:0], packet[12][15:8]);
       end
       default: begin
         for (int i = 0; i < MARKER_WORDS; i++) marker_last[i] = packet[i];
diff -ruN -x build a/tests/framer/framer_tb.sv b/tests/framer/framer_tb.sv
--- a/tests/framer/framer_tb.sv
+++ b/tests/framer/framer_tb.sv
@@ -267,6 +267,21 @@
 
   logic [15:0] status_flags = '0;
   int          status_seen = 0;
+  int          release_checked = 0;
+
+  // Compare word 12 of a status packet with the expected word, field by field
+  task automatic check_release(input logic [15:0] word, input logic [15:0] expected_word);
+    if (word[15:8] != expected_word[15:8]) begin
+      fail($sformatf("packet %0d status word 12 is %04h, release field %02h, expected %02h", packets_checked, word,
+                     word[15:8], expected_word[15:8]));
+    end
+    if (word[7:2] != 6'd0) fail($sformatf("packet %0d status word 12 is %04h, bits 7:2 set", packets_checked, word));
+    if (word[1:0] != expected_word[1:0]) begin
+      fail($sformatf("packet %0d status word 12 is %04h, cause %0d, expected %0d", packets_checked, word, word[1:0],
+                     expected_word[1:0]));
+    end
+    release_checked++;
+  endtask
 
   task automatic check_packet();
     logic [31:0] crc;
@@ -288,6 +303,10 @@
       repeat (count) void'(drops.pop_front());
       markers_seen++;
     end else begin
+      if (packet[0] == 16'hE7D2 && packet.size() == 15) begin
+        if (expected_pointer + 12 > int'(expected[0])) fail("more packets than expected");
+        check_release(packet[12], expected[expected_pointer + 12][15:0]);
+      end
       for (int i = 0; i < packet.size(); i++) begin
         if (expected_pointer > int'(expected[0])) fail("more packets than expected");
         if (packet[i] != expected[expected_pointer][15:0]) begin
@@ -344,6 +363,20 @@
     if (ev_precinct_dropped && marker_model && dut.state != dut.IDLE && dut.kind == dut.MARKER) drops_during_marker++;
   end
 
+  // Check that the stage holds the cause alone in the CRC cycles of a status packet
+  // The link sends the CRC there and never shows the staged word, so only the
+  // stage itself tells whether word index 13 still selects the default arm.
+  int status_crc_cycles = 0;
+
+  always @(negedge clk) begin
+    if (rst_n && dut.stage_valid && dut.kind == dut.STATUS && (dut.stage_crc_low || dut.stage_crc_high)) begin
+      if (dut.stage_word != {14'd0, dut.sent_cause}) begin
+        fail($sformatf("stage holds %04h in a status CRC cycle, expected %04h", dut.stage_word, {14'd0, dut.sent_cause}));
+      end
+      status_crc_cycles++;
+    end
+  end
+
   // Count the core cycles in a row in which the link FIFO refuses the staged word
   localparam int STALL_CYCLES = 65536;
 
@@ -683,6 +716,9 @@
     $display("framer bench: core reset restarts the stall count");
 
     if (expected_pointer != int'(expected[0]) + 1) fail($sformatf("%0d of %0d expected words seen", expected_pointer - 1, expected[0]));
+    if (release_checked == 0 || status_crc_cycles == 0) fail("no status packet checked for its release field");
+    $display("framer bench: word 12 of %0d status packets as expected, cause alone in %0d status CRC cycles",
+             release_checked, status_crc_cycles);
     $display("framer bench: %0d packets, at most %0d words after link_ready fell", packets_checked, most_words_after_fall);
     $display("FRAMER BENCH PASS");
     $finish;
diff -ruN -x build a/tests/framer/gen_expected.py b/tests/framer/gen_expected.py
--- a/tests/framer/gen_expected.py
+++ b/tests/framer/gen_expected.py
@@ -6,6 +6,14 @@
 import zlib
 from pathlib import Path
 
+ROOT = Path(__file__).resolve().parent.parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+from packets import status_packet as model_status_packet  # noqa: E402
+
+# Release of the framer under test
+RELEASE = "1.2"
+
 # Settings and buffer state that the bench drives as constants
 WIDTH = 1024
 HEIGHT = 24
@@ -69,9 +77,8 @@
 
 
 def status_packet(frame_no, flags, lost, dropped, cause):
-    words = [0xE7D2, frame_no, WIDTH, HEIGHT, ALARM_THRESHOLD, CLEAR_THRESHOLD,
-             FILL_LEVEL, HIGH_WATER, flags, lost & 0xFFFF, lost >> 16, dropped, cause]
-    return words + crc_words(words)
+    return model_status_packet(frame_no, WIDTH, HEIGHT, ALARM_THRESHOLD, CLEAR_THRESHOLD,
+                               FILL_LEVEL, HIGH_WATER, flags, lost, dropped, cause, release=RELEASE)
 
 
 def marker_packet(frame_no, index, count):
@@ -146,7 +153,8 @@
 
     (folder / "expected.hex").write_text("".join(f"{word:05x}\n" for word in [len(stream)] + stream))
     (folder / "precincts.hex").write_text("".join(f"{word:08x}\n" for word in [len(precincts)] + records))
-    print(f"gen_expected: {len(precincts)} precincts, {len(packets)} packets, {len(stream)} link words"
+    print(f"gen_expected: {len(precincts)} precincts, {len(packets)} packets, {len(stream)} link words, "
+          f"status packets of release {RELEASE}"
           + (", one CRC word flipped" if broken else ""))
 
 
