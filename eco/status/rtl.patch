--- a/rtl/dme_regs.sv
+++ b/rtl/dme_regs.sv
@@ -2,7 +2,7 @@
 // The register file lives on pclk behind one clock gate per register, and a COMMIT
 // write copies its frame registers into the committed set through one more gate.
 // Values cross only in a four-phase handshake that the core starts between frames:
-// the core holds its status while its request is high, and the APB side holds the
+// the core holds its status from one request to the next, and the APB side holds the
 // committed set and the new flag while its answer is high. Each side takes the
 // other's data only under its synchronized copy of the request or answer, and a
 // COMMIT write waits while a transfer is open.
@@ -78,7 +78,7 @@
   logic        core_in_reset;
   logic        core_in_reset_sync;
 
-  // status, held by the core while core_request is high
+  // status, loaded with each request and held until the next
   logic [15:0] status_frame_count;
   logic [6:0]  status_pan_x;
   logic [4:0]  status_pan_y;
@@ -628,24 +628,12 @@
       prior_use <= 1'b0;
       update_phase <= '0;
       initial_pending <= 1'b1;
-      status_frame_count <= '0;
-      status_pan_x <= '0;
-      status_pan_y <= '0;
-      status_error <= '0;
-      status_enable <= 1'b0;
-      status_initial <= 1'b1;
     end else begin
       frame_go <= 1'b0;
       case (core_state)
         CORE_START: begin
           if (start_request) begin
             core_request <= 1'b1;
-            status_frame_count <= core_frame_count;
-            status_pan_x <= meas_pan_x;
-            status_pan_y <= meas_pan_y;
-            status_error <= error_collect | err_pulse;
-            status_enable <= core_enable;
-            status_initial <= initial_pending;
             core_state <= CORE_REQUEST;
           end
         end
@@ -685,6 +673,20 @@
     end
   end
 
+  // The status has no reset. A core reset drops the request, but the APB side sees the
+  // drop only two pclk edges later and can take the status meanwhile, so the status keeps
+  // its value until the next request loads it.
+  always_ff @(posedge clk) begin
+    if (!rst && start_request) begin
+      status_frame_count <= core_frame_count;
+      status_pan_x <= meas_pan_x;
+      status_pan_y <= meas_pan_y;
+      status_error <= error_collect | err_pulse;
+      status_enable <= core_enable;
+      status_initial <= initial_pending;
+    end
+  end
+
   // frame count and errors since the last transfer
   always_ff @(posedge clk) begin
     if (rst) begin
