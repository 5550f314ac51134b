diff -ruN -x build -x model a/rtl/output_framer.sv b/rtl/output_framer.sv
--- a/rtl/output_framer.sv
+++ b/rtl/output_framer.sv
@@ -81,8 +81,8 @@
   localparam logic [15:0] SYNC_MARKER = 16'hE7D3;
 
   // Release in status word 12
-  localparam logic [3:0] RELEASE_MAJOR = 4'd1;
-  localparam logic [3:0] RELEASE_MINOR = 4'd2;
+  localparam logic [3:0] RELEASE_MAJOR = 4'd2;
+  localparam logic [3:0] RELEASE_MINOR = 4'd0;
 
   // Status logic outputs
   logic [6:0]  error_flags;
@@ -105,6 +105,7 @@
   logic        data_half;
   logic [15:0] data_high;
   logic [1:0]  sent_cause;
+  logic [7:0]  release_value;
   logic [15:0] lost_high;
   logic        advance;
   logic        start_marker;
@@ -187,6 +188,13 @@
     .marker_count       (marker_count)
   );
 
+  // Release field from tie cells
+  release_field #(
+    .VALUE({RELEASE_MAJOR, RELEASE_MINOR})
+  ) u_release_field (
+    .value(release_value)
+  );
+
   // Pick the next packet at a boundary, markers and status first
   assign advance = !stage_valid || fifo_wr_ready;
   assign start_marker = state == IDLE && marker_pending;
@@ -235,7 +243,7 @@
           4'd9: header_word = lost_count[15:0];
           4'd10: header_word = lost_high;
           4'd11: header_word = dropped_count;
-          4'd12: header_word = {RELEASE_MAJOR, RELEASE_MINOR, 6'd0, sent_cause};
+          4'd12: header_word = {release_value, 6'd0, sent_cause};
           default: header_word = {14'd0, sent_cause};
         endcase
       end
diff -ruN -x build -x model a/rtl/release_field.sv b/rtl/release_field.sv
--- a/rtl/release_field.sv
+++ b/rtl/release_field.sv
@@ -0,0 +1,24 @@
+// Release field ties
+
+module release_field #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] value
+);
+
+  // Drive each bit from a tie cell of its own
+  // Both arms carry the same block and cell names, so that every bit's cell
+  // is gen_bit[N].gen_tie.u_tie whatever its value.
+  for (genvar i = 0; i < 8; i++) begin : gen_bit
+    if (VALUE[i]) begin : gen_tie
+      sg13g2_tiehi u_tie (
+        .L_HI(value[i])
+      );
+    end else begin : gen_tie
+      sg13g2_tielo u_tie (
+        .L_LO(value[i])
+      );
+    end
+  end
+
+endmodule
diff -ruN -x build -x model a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -176,7 +176,7 @@
        its header gives and a correct CRC-32. Precinct packets are compared
        word by word with the expected ones, in order. No status packet may
        show the error flag ``lane_overrun``. Word 12 of every status packet
-       must hold the release field 0x12 in bits 15:8 (release 1.2), zero in
+       must hold the release field 0x20 in bits 15:8 (release 2.0), zero in
        bits 7:2 and at least one cause bit. Status and marker packets are
        kept for the run to judge.
    * - ``status_monitor``
diff -ruN -x build -x model a/tb/cells/sg13g2_tiehi.v b/tb/cells/sg13g2_tiehi.v
--- a/tb/cells/sg13g2_tiehi.v
+++ b/tb/cells/sg13g2_tiehi.v
@@ -0,0 +1,7 @@
+// Tie-high cell, behavioural
+
+module sg13g2_tiehi (L_HI);
+  output L_HI;
+
+  assign L_HI = 1'b1;
+endmodule
diff -ruN -x build -x model a/tb/cells/sg13g2_tielo.v b/tb/cells/sg13g2_tielo.v
--- a/tb/cells/sg13g2_tielo.v
+++ b/tb/cells/sg13g2_tielo.v
@@ -0,0 +1,7 @@
+// Tie-low cell, behavioural
+
+module sg13g2_tielo (L_LO);
+  output L_LO;
+
+  assign L_LO = 1'b0;
+endmodule
diff -ruN -x build -x model a/tb/eudialyte_tb.sv b/tb/eudialyte_tb.sv
--- a/tb/eudialyte_tb.sv
+++ b/tb/eudialyte_tb.sv
@@ -217,7 +217,7 @@
       fail($sformatf("error flags %h at the end of the run show a lane overrun", status[8]));
     end
     note("lane_overrun clear at the end of the run");
-    note($sformatf("word 12 of %0d status packets shows release 1.2 and a cause", u_receiver.release_checked));
+    note($sformatf("word 12 of %0d status packets shows release 2.0 and a cause", u_receiver.release_checked));
     $display("[%t] %s: %s", $realtime, test_name, summary);
     $display("BENCH PASS");
     $finish;
diff -ruN -x build -x model a/tb/link_receiver.sv b/tb/link_receiver.sv
--- a/tb/link_receiver.sv
+++ b/tb/link_receiver.sv
@@ -23,8 +23,8 @@
   localparam int MARKER_WORDS = 6;
   localparam int LANE_OVERRUN = 'h20;
 
-  // Release field of status word 12, major release 1 and minor release 2
-  localparam logic [7:0] RELEASE_FIELD = 8'h12;
+  // Release field of status word 12, major release 2 and minor release 0
+  localparam logic [7:0] RELEASE_FIELD = 8'h20;
 
   localparam int WAITING = 0;
   localparam int EXACT = 1;
diff -ruN -x build -x model a/tests/framer/gen_expected.py b/tests/framer/gen_expected.py
--- a/tests/framer/gen_expected.py
+++ b/tests/framer/gen_expected.py
@@ -12,7 +12,7 @@
 from packets import status_packet as model_status_packet  # noqa: E402
 
 # Release of the framer under test
-RELEASE = "1.2"
+RELEASE = "2.0"
 
 # Settings and buffer state that the bench drives as constants
 WIDTH = 1024
diff -ruN -x build -x model a/tests/framer/run.sh b/tests/framer/run.sh
--- a/tests/framer/run.sh
+++ b/tests/framer/run.sh
@@ -14,6 +14,9 @@
   --top-module framer_tb --Mdir "$work/obj" -o framer_tb \
   "$root/tests/framer/framer_tb.sv" \
   "$root/rtl/output_framer.sv" \
+  "$root/rtl/release_field.sv" \
+  "$root/tb/cells/sg13g2_tiehi.v" \
+  "$root/tb/cells/sg13g2_tielo.v" \
   "$root/rtl/framer_status.sv" \
   "$root/rtl/async_fifo.sv" \
   "$root/rtl/sync_cell.sv" \
