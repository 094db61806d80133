--- a/tb/dme_tb.sv
+++ b/tb/dme_tb.sv
@@ -88,6 +88,11 @@
   // more than the core has used.
   localparam int SKID_ENTRIES = 2;
 
+  // Depth beats of a frame still to leave when dp_ready falls across the frame's end. They
+  // fit the dp queue and registers behind the stalled port, so the frame still ends and the
+  // next one starts on its own values while they wait.
+  localparam int HOLD_LEFT = 3;
+
   // register map
   localparam logic [11:0] REG_ID          = 12'h000;
   localparam logic [11:0] REG_CTRL        = 12'h004;
@@ -106,7 +111,10 @@
   localparam logic [11:0] REG_IRQ_STATUS  = 12'h038;
   localparam logic [11:0] REG_IRQ_ENABLE  = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h444D_4501;
+  localparam logic [31:0] ID_VALUE = 32'h444D_4502;
+
+  // CTRL fields
+  localparam logic [31:0] CTRL_DEPTH_INVERT = 32'h8;
 
   // STATUS fields
   localparam logic [31:0] STATUS_RUNNING = 32'h2;
@@ -292,6 +300,9 @@
   int     hold_beat [3];
   bit     sink_hold = 1'b0;
 
+  // dp_ready held low alone, across the end of a frame whose case flags it
+  bit     dp_hold = 1'b0;
+
   // While the fill holds, no nr or dp beat of bound_frame may pass bound_beats
   int     bound_frame = -1;
   int     bound_beats [2];
@@ -331,6 +342,15 @@
     return frame_flags[f][3];
   endfunction
 
+  function automatic bit held_across_end(input int f);
+    return frame_flags[f][4];
+  endfunction
+
+  function automatic bit invert_changes(input int f);
+    return f + 1 < frames && !new_segment(f + 1) &&
+           ((frame_value[f][0] ^ frame_value[f + 1][0]) & CTRL_DEPTH_INVERT) != 0;
+  endfunction
+
   function automatic logic [3:0] frame_number(input int f);
     return 4'((FRAME_BASE + f) % 16);
   endfunction
@@ -346,7 +366,21 @@
     value = x;
   endtask
 
-  // Case loading
+  // Case loading. The cases sit in tests/cases beside the folder of this file, so that a
+  // patched copy of the tree under build/ reads the cases generated into it.
+  function automatic string case_folder();
+    string file;
+    int    slashes;
+    file = `__FILE__;
+    slashes = 0;
+    for (int i = file.len() - 1; i >= 0; i--)
+      if (file[i] == "/") begin
+        slashes++;
+        if (slashes == 2) return {file.substr(0, i), "tests/cases/"};
+      end
+    return "tests/cases/";
+  endfunction
+
   function automatic int count_lines(input string path);
     int    fd;
     int    n;
@@ -364,7 +398,7 @@
                           input int depth);
     string path;
     int    lines;
-    path = {"tests/cases/", case_name, "/", name};
+    path = {case_folder(), case_name, "/", name};
     lines = count_lines(path);
     if (lines < 0) begin
       abort_run($sformatf("cannot open %s", path));
@@ -694,7 +728,7 @@
     forever begin
       @(posedge clk);
       #(skew_ns);
-      if (!core_released || sink_hold) ready = 1'b0;
+      if (!core_released || sink_hold || (s == DP && dp_hold)) ready = 1'b0;
       else if (sink_traffic == FULL) ready = 1'b1;
       else if (stall > 0) begin
         stall--;
@@ -971,7 +1005,7 @@
   function automatic logic [31:0] reg_mask(input logic [11:0] addr);
     case ({addr[11:2], 2'b00})
       REG_ID:          return 32'hFFFF_FFFF;
-      REG_CTRL:        return 32'h0000_0007;
+      REG_CTRL:        return 32'h0000_000F;
       REG_COMMIT:      return 32'h0000_0001;
       REG_FRAME_SIZE:  return 32'h03FF_03FC;
       REG_ACTIVE_X:    return 32'h03FF_03FF;
@@ -1519,6 +1553,23 @@
     hold_beat[CW] = beats[CW][f];
   endtask
 
+  // dp_ready low from before the last HOLD_LEFT depth beats of frame f until frame f+1 has
+  // started, so that those beats leave after the transfer that gave frame f+1 its values
+  task automatic hold_dp_across_end(input int f);
+    int waiting;
+    phase = $sformatf("waiting for the last %0d dp beats of frame %0d", HOLD_LEFT, f);
+    while (out_frame[1] < f || (out_frame[1] == f && out_beat[1] < beats[DP][f] - HOLD_LEFT))
+      @(posedge clk);
+    dp_hold = 1'b1;
+    wait_started(f + 1);
+    phase = $sformatf("dp_ready held low after the start of frame %0d", f + 1);
+    waiting = (out_frame[1] == f) ? beats[DP][f] - out_beat[1] : 0;
+    if (waiting == 0)
+      fail($sformatf("every dp beat of frame %0d had left before frame %0d started under the dp hold", f, f + 1));
+    else $display("frame %0d started with %0d dp beats of frame %0d waiting on dp_ready", f + 1, waiting, f);
+    dp_hold = 1'b0;
+  endtask
+
   // Raise the output bound before the fill hold, so that the two never disagree
   function automatic void set_fill_hold(input int f, input int i);
     int blocks;
@@ -1639,6 +1690,13 @@
         reg_expect(REG_STEP, 32'h5A, what);
         reg_expect(REG_PAN_SET, 32'h0000_0305, what);
       end
+
+    // an APB reset clears depth_invert
+    reg_write(REG_CTRL, CTRL_DEPTH_INVERT);
+    pulse_read(REG_CTRL, data, waits);
+    if (waits >= 10 || data !== 32'h0)
+      fail($sformatf("read of CTRL after an APB reset pulse with depth_invert set: %0d wait states, CTRL %h, expected 0",
+                     waits, data));
     $display("APB reset pulses done at %0.1f ns", $realtime);
   endtask
 
@@ -1648,8 +1706,12 @@
     logic [11:0] writable [9];
     logic [11:0] readonly [4];
     logic [11:0] unmapped_addr [5];
+    logic [31:0] ctrl_written [4];
+    logic [31:0] ctrl_read [4];
     logic [31:0] data;
     patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
+    ctrl_written = '{CTRL_DEPTH_INVERT, 32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFF7};
+    ctrl_read = '{CTRL_DEPTH_INVERT, 32'h0000_000F, 32'h0000_000F, 32'h0000_0007};
     writable = '{REG_CTRL, REG_FRAME_SIZE, REG_ACTIVE_X, REG_ACTIVE_Y, REG_PENALTY, REG_STEP,
                  REG_DEPTH, REG_PAN_SET, REG_IRQ_ENABLE};
     readonly = '{REG_ID, REG_STATUS, REG_PAN, REG_FRAME_COUNT};
@@ -1667,6 +1729,12 @@
         reg_expect(writable[i], patterns[p] & reg_mask(writable[i]), $sformatf("mask, pattern %h", patterns[p]));
       end
 
+    // CTRL keeps bits 3..0, depth_invert among them
+    foreach (ctrl_written[i]) begin
+      reg_write(REG_CTRL, ctrl_written[i]);
+      reg_expect(REG_CTRL, ctrl_read[i], $sformatf("CTRL written %h", ctrl_written[i]));
+    end
+
     // each register its own value, so that aliased addresses show
     foreach (writable[i]) reg_write(writable[i], 32'h1111_1111 * (i + 1));
     foreach (writable[i])
@@ -1802,6 +1870,8 @@
         if (has_commit(f + 1)) begin
           program_frame(f + 1, 1'b1);
           reg_expect(REG_COMMIT, 32'h1, $sformatf("commit for frame %0d", f + 1));
+          // this frame's depth_invert written back without COMMIT, which frame f+1 must not take
+          if (invert_changes(f)) reg_write(REG_CTRL, frame_value[f + 1][0] ^ CTRL_DEPTH_INVERT);
         end else if (test_name == "registers" && !uncommitted_done) begin
           write_uncommitted(f);
           uncommitted_done = 1'b1;
@@ -1824,6 +1894,9 @@
         if (f == 1) fill_holds(1);
       end
 
+      // depth beats held across the frame end
+      if (held_across_end(f)) hold_dp_across_end(f);
+
       // a core reset after one stream has delivered its sof beat
       if (test_name == "realign" && abandoned(f)) begin
         realign_reset(f);
@@ -2057,6 +2130,13 @@
       exp_error[cut + 2] = ERR_FRAME_SKIP;
     end
 
+    // frames whose depth beats wait across their end
+    for (int f = 0; f < frames; f++)
+      if (held_across_end(f) && !(f + 1 < frames && !new_segment(f + 1) && !abandoned(f) &&
+                                  beats[DP][f] > HOLD_LEFT))
+        abort_run($sformatf("frame %0d holds dp across its end, which needs a next frame in its segment and more than %0d dp beats",
+                            f, HOLD_LEFT));
+
     if (test_name == "sof_errors" && !(frames >= 2 && !new_segment(1) && uses_prior(1)))
       abort_run("the sof_errors case needs a second frame that uses prior records");
 
