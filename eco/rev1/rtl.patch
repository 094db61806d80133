diff -ruN a/rtl/dme.sv b/rtl/dme.sv
--- a/rtl/dme.sv
+++ b/rtl/dme.sv
@@ -90,6 +90,7 @@
   logic [7:0] cfg_alpha;
   logic [7:0] cfg_background;
   logic       cfg_pan_force;
+  logic       cfg_depth_invert;
   logic [6:0] cfg_pan_set_x;
   logic [4:0] cfg_pan_set_y;
 
@@ -210,6 +211,7 @@
     .cfg_alpha        (cfg_alpha),
     .cfg_background   (cfg_background),
     .cfg_pan_force    (cfg_pan_force),
+    .cfg_depth_invert (cfg_depth_invert),
     .cfg_pan_set_x    (cfg_pan_set_x),
     .cfg_pan_set_y    (cfg_pan_set_y)
   );
@@ -245,6 +247,7 @@
     .cfg_shift      (cfg_shift),
     .cfg_alpha      (cfg_alpha),
     .cfg_background (cfg_background),
+    .cfg_depth_invert (cfg_depth_invert),
     .pan_x          (pan_x),
     .pan_y          (pan_y),
     .win_valid      (win_valid),
diff -ruN a/rtl/dme_depth.sv b/rtl/dme_depth.sv
--- a/rtl/dme_depth.sv
+++ b/rtl/dme_depth.sv
@@ -15,6 +15,7 @@
   input  logic [3:0]  cfg_shift,
   input  logic [7:0]  cfg_alpha,
   input  logic [7:0]  cfg_background,
+  input  logic        cfg_depth_invert,
   input  logic [6:0]  pan_x,
   input  logic [4:0]  pan_y,
   input  logic        win_valid,
@@ -160,9 +161,11 @@
   logic        pack_first;
   logic        push;
   logic [36:0] push_beat;
+  logic [7:0]  send_depth;
 
+  assign send_depth = dep_record[31:24] ^ {8{cfg_depth_invert}};
   assign push = dep_valid && (pack_count == 2'd3);
-  assign push_beat = {frame_number, pack_first, dep_record[31:24], pack_data};
+  assign push_beat = {frame_number, pack_first, send_depth, pack_data};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -173,9 +176,9 @@
       if (dep_valid) begin
         pack_count <= pack_count + 2'd1;
         case (pack_count)
-          2'd0: pack_data[7:0] <= dep_record[31:24];
-          2'd1: pack_data[15:8] <= dep_record[31:24];
-          2'd2: pack_data[23:16] <= dep_record[31:24];
+          2'd0: pack_data[7:0] <= send_depth;
+          2'd1: pack_data[15:8] <= send_depth;
+          2'd2: pack_data[23:16] <= send_depth;
           default: ;
         endcase
       end
diff -ruN a/rtl/dme_regs.sv b/rtl/dme_regs.sv
--- a/rtl/dme_regs.sv
+++ b/rtl/dme_regs.sv
@@ -46,11 +46,12 @@
   output logic [7:0]  cfg_alpha,
   output logic [7:0]  cfg_background,
   output logic        cfg_pan_force,
+  output logic        cfg_depth_invert,
   output logic [6:0]  cfg_pan_set_x,
   output logic [4:0]  cfg_pan_set_y
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h444D4501;
+  localparam logic [31:0] ID_VALUE = 32'h444D4502;
 
   localparam logic [9:0] ADDR_ID          = 10'h000;
   localparam logic [9:0] ADDR_CTRL        = 10'h001;
@@ -150,6 +151,7 @@
   logic        written_ctrl_enable;
   logic        written_ctrl_prior_valid;
   logic        written_ctrl_pan_force;
+  logic        written_ctrl_depth_invert;
   logic [9:2]  written_size_width;
   logic [9:0]  written_size_height;
   logic [9:0]  written_active_x_first;
@@ -231,10 +233,12 @@
       written_ctrl_enable <= 1'b0;
       written_ctrl_prior_valid <= 1'b0;
       written_ctrl_pan_force <= 1'b0;
+      written_ctrl_depth_invert <= 1'b0;
     end else begin
       written_ctrl_enable <= apb_pwdata[0];
       written_ctrl_prior_valid <= apb_pwdata[1];
       written_ctrl_pan_force <= apb_pwdata[2];
+      written_ctrl_depth_invert <= apb_pwdata[3];
     end
   end
 
@@ -349,6 +353,7 @@
   logic        ctrl_enable;
   logic        ctrl_prior_valid;
   logic        ctrl_pan_force;
+  logic        ctrl_depth_invert;
   logic [9:2]  size_width;
   logic [9:0]  size_height;
   logic [9:0]  active_x_first;
@@ -377,6 +382,7 @@
       ctrl_enable <= 1'b0;
       ctrl_prior_valid <= 1'b0;
       ctrl_pan_force <= 1'b0;
+      ctrl_depth_invert <= 1'b0;
       size_width <= 8'd240;
       size_height <= 10'd540;
       active_x_first <= 10'd0;
@@ -398,6 +404,7 @@
       ctrl_enable <= written_ctrl_enable;
       ctrl_prior_valid <= written_ctrl_prior_valid;
       ctrl_pan_force <= written_ctrl_pan_force;
+      ctrl_depth_invert <= written_ctrl_depth_invert;
       size_width <= written_size_width;
       size_height <= written_size_height;
       active_x_first <= written_active_x_first;
@@ -507,7 +514,8 @@
     read_value = '0;
     case (word_address)
       ADDR_ID:          read_value = ID_VALUE;
-      ADDR_CTRL:        read_value = {29'd0, written_ctrl_pan_force, written_ctrl_prior_valid, written_ctrl_enable};
+      ADDR_CTRL:        read_value = {28'd0, written_ctrl_depth_invert, written_ctrl_pan_force,
+                                      written_ctrl_prior_valid, written_ctrl_enable};
       ADDR_COMMIT:      read_value = {31'd0, commit_pending};
       ADDR_FRAME_SIZE:  read_value = {6'd0, written_size_height, 6'd0, written_size_width, 2'd0};
       ADDR_ACTIVE_X:    read_value = {6'd0, written_active_x_end, 6'd0, written_active_x_first};
@@ -709,6 +717,7 @@
       cfg_shift <= 4'd2;
       cfg_alpha <= 8'd128;
       cfg_background <= 8'd0;
+      cfg_depth_invert <= 1'b0;
       cfg_pan_set_x <= '0;
       cfg_pan_set_y <= '0;
     end else if (take_values) begin
@@ -730,6 +739,7 @@
       cfg_shift <= depth_shift;
       cfg_alpha <= depth_alpha;
       cfg_background <= depth_background;
+      cfg_depth_invert <= ctrl_depth_invert;
       cfg_pan_set_x <= pan_set_x;
       cfg_pan_set_y <= pan_set_y;
     end
