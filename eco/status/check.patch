--- a/rtl/dme_regs.sv
+++ b/rtl/dme_regs.sv
@@ -132,6 +132,26 @@
   assign transfer_open = core_request_sync || apb_answer;
   assign take_status = !file_reset && core_request_sync && !apb_answer;
 
+`ifndef SYNTHESIS
+  // The APB side may take the status at any pclk edge with take_status high. Every bit
+  // must then hold the value it had one pclk edge before, or the capture can mix old
+  // and new bits.
+  logic [36:0] status_word;
+  logic [36:0] status_word_before;
+
+  assign status_word = {status_frame_count, status_pan_x, status_pan_y, status_error,
+                        status_enable, status_initial};
+
+  always @(posedge pclk) begin
+    if (take_status === 1'b1) begin
+      assert (status_word === status_word_before)
+        else $error("status changed from %h to %h in the pclk cycle before the APB side took it",
+                    status_word_before, status_word);
+    end
+    status_word_before <= status_word;
+  end
+`endif
+
   // While an answer that carries the registers is high, the core may take the committed
   // set at any clk edge. An APB reset in that time is kept owed for both register sets,
   // the commit flag and answer_new until the answer has dropped, and pready stays low
