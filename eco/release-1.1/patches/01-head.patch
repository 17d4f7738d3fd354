ECO of release 1.1 in the head: frame end against the release target (R25), release positions at a restart (R26), sticky watchdog bit (R28)

--- a/rtl/head/head_core_front.sv
+++ b/rtl/head/head_core_front.sv
@@ -190,6 +190,7 @@
     .clk               (core_clk),
     .rst               (core_rst),
     .flush             (flush),
+    .restart           (core_restart),
     .scan_run          (scan_run),
     .resync_start      (resync_start),
     .resync_done       (resync_done),
--- a/rtl/head/head_ctrl.sv
+++ b/rtl/head/head_ctrl.sv
@@ -356,6 +356,22 @@
     end
   end
 
+  // Keep each watchdog restart until written with a one; a restart in the cycle of the clear wins
+  logic watchdog_seen;
+  logic clear_watchdog;
+
+  assign clear_watchdog = write_now && req_addr == ADDR_HEAD_STATUS && req_wdata[3];
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      watchdog_seen <= 1'b0;
+    end else if (watchdog) begin
+      watchdog_seen <= 1'b1;
+    end else if (clear_watchdog) begin
+      watchdog_seen <= 1'b0;
+    end
+  end
+
   // Answer the access
   logic [31:0] read_data;
 
@@ -373,7 +389,7 @@
       ADDR_V_BACK:          read_data = {20'd0, v_back};
       ADDR_BACKGROUND:      read_data = {2'd0, background};
       ADDR_BORDER_COLOR:    read_data = {2'd0, border_color};
-      ADDR_HEAD_STATUS:     read_data = {29'd0, switching, running, underflow_seen};
+      ADDR_HEAD_STATUS:     read_data = {28'd0, watchdog_seen, switching, running, underflow_seen};
       ADDR_LINE_CYCLES:     read_data = {8'd0, line_cycles};
       ADDR_LINE_CYCLES_MAX: read_data = {8'd0, line_cycles_max};
       ADDR_FRAME_COUNT:     read_data = frame_count;
--- a/rtl/head/head_fetch.sv
+++ b/rtl/head/head_fetch.sv
@@ -6,6 +6,7 @@
   input  logic                        clk,
   input  logic                        rst,
   input  logic                        flush,
+  input  logic                        restart,
   input  logic                        scan_run,
   input  logic                        resync_start,
   output logic                        resync_done,
@@ -745,13 +746,15 @@
 
   assign resync_done = s3_valid && s3_resync && s3_ring == 4'd15;
 
-  // Note each in-step ring whose release position leads its write position.
+  // Note each in-step ring whose release target leads its write position.
   // Hidden and clipped windows release words before they arrive, so the frame end waits until
-  // the scaler array has written up to every release position.
+  // the scaler array has written up to every release position. The target is taken, not the
+  // bounded release, because a read still outstanding holds the release back and would hide
+  // the clipped words behind it until the next visit.
   logic [15:0] lagging;
   logic signed [11:0] s3_gap;
 
-  assign s3_gap       = s3_write - s3_release;
+  assign s3_gap       = s3_write - s3_target;
   assign rings_behind = |lagging;
 
   always_ff @(posedge clk) begin
@@ -771,6 +774,25 @@
     end
   end
 
+  // Note the restart's first cycle
+  logic restart_q;
+  logic restart_release;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      restart_q <= 1'b0;
+    end else begin
+      restart_q <= restart;
+    end
+  end
+
+  // A restart releases every ring up to its write position and takes it out of step, so that the
+  // first mark after the restart is never behind a release position left from before. This is done
+  // in the restart's first cycle and again while the scanner's last sample leaves its pipeline, which
+  // would otherwise write an older release position. The release then holds for the rest of the
+  // restart, so a stopped head's rings still fill and hold back the scaler array.
+  assign restart_release = restart && (!restart_q || s3_valid);
+
   // Update release positions, bases and start-of-frame lock.
   // The alignment pass takes a valid mark at or ahead of the release position; any other ring
   // goes out of step, releases what is written and takes the next mark that becomes valid.
@@ -815,6 +837,13 @@
           release_pos[s3_ring] <= s3_release;
         end
       end
+
+      if (restart_release) begin
+        for (int r = 0; r < 16; r++) begin
+          release_pos[r] <= write_pos[r];
+        end
+        in_step <= '0;
+      end
     end
   end
 
