# RTL of the check-tolerance revision, for patch -p1 on a copy of the sources
--- a/rtl/quartzite_sgm.sv
+++ b/rtl/quartzite_sgm.sv
@@ -90,6 +90,7 @@
     logic control_enable;
     logic [4:0] penalty_p1;
     logic [4:0] penalty_p2;
+    logic [1:0] check_tolerance;
     logic [63:0] cost_table;
     logic [9:0] slot_status;
     logic clearing;
@@ -119,6 +120,7 @@
         .penalty_p1(penalty_p1),
         .penalty_p2(penalty_p2),
         .cost_table(cost_table),
+        .check_tolerance(check_tolerance),
         .slot_status(slot_status),
         .clearing(clearing),
         .array_busy(array_busy),
@@ -372,6 +374,7 @@
         .beat_valid(beat_valid),
         .beat_ready(beat_ready),
         .beat_data(beat_data),
+        .check_tolerance(check_tolerance),
         .round_drained(round_drained)
     );
 
--- a/rtl/sgm_regs.sv
+++ b/rtl/sgm_regs.sv
@@ -21,6 +21,7 @@
     output [4:0] penalty_p1,
     output [4:0] penalty_p2,
     output [63:0] cost_table,
+    output [1:0] check_tolerance,
 
     input [9:0] slot_status,
     input clearing,
@@ -40,8 +41,9 @@
     localparam logic [5:0] ADDRESS_STATUS = 6'h05;
     localparam logic [5:0] ADDRESS_ERRORS = 6'h06;
     localparam logic [5:0] ADDRESS_REGIONS = 6'h07;
+    localparam logic [5:0] ADDRESS_CHECK = 6'h08;
 
-    localparam logic [31:0] IDENTITY = {16'h5347, 8'h01, 8'(DISPARITIES)};
+    localparam logic [31:0] IDENTITY = {16'h5347, 8'h02, 8'(DISPARITIES)};
 
     // Register side
 
@@ -202,10 +204,23 @@
         end
     end
 
+    // Check tolerance, in a register of its own so that PENALTY writes leave it
+
+    logic [1:0] check_register;
+
+    always_ff @(posedge core_clk) begin
+        if (core_reset) begin
+            check_register <= 2'd1;
+        end else if (write_access & (command_address == ADDRESS_CHECK)) begin
+            check_register <= command_data[1:0];
+        end
+    end
+
     assign control_enable = enable_register;
     assign penalty_p1 = p1_register;
     assign penalty_p2 = p2_register;
     assign cost_table = {cost_high, cost_low};
+    assign check_tolerance = check_register;
 
     // Error counters
 
@@ -254,6 +269,7 @@
             ADDRESS_STATUS: read_value = {14'd0, array_busy, clearing, 6'd0, slot_status};
             ADDRESS_ERRORS: read_value = {error_count[3], error_count[2], error_count[1], error_count[0]};
             ADDRESS_REGIONS: read_value = {16'd0, region_count};
+            ADDRESS_CHECK: read_value = {30'd0, check_register};
             default: read_value = '0;
         endcase
     end
--- a/rtl/sgm_wta.sv
+++ b/rtl/sgm_wta.sv
@@ -20,6 +20,7 @@
   output logic                     beat_valid,
   input  logic                     beat_ready,
   output logic [143:0]             beat_data,
+  input  logic [1:0]               check_tolerance,
   output logic                     round_drained
 );
 
@@ -346,7 +347,8 @@
 
   // Check each pixel against the right winner of its diagonal
   // Pixel x with winner d belongs to right pixel r where d = x - r, so each r is matched
-  // by an equality in parallel instead of a subtraction followed by a select.
+  // by an equality in parallel instead of a subtraction followed by a select. The
+  // tolerance is read live as each beat enters the output register.
   always_comb begin
     beat_next = '0;
     for (int i = 0; i < 8; i++) begin
@@ -355,6 +357,7 @@
       logic [4:0] right;
       logic       checked;
       logic       consistent;
+      logic [4:0] difference;
       column = {read_group, 3'(i)};
       disparity = read_pixels[i][4:0];
       checked = 1'b0;
@@ -365,8 +368,8 @@
         checked = checked | match;
         right = right | ({5{match}} & read_right[r]);
       end
-      consistent = checked && (right == disparity || 6'(right) == 6'(disparity) + 6'd1 ||
-                               6'(right) + 6'd1 == 6'(disparity));
+      difference = right >= disparity ? right - disparity : disparity - right;
+      consistent = checked && difference <= 5'(check_tolerance);
       beat_next[15*i +: 15] = {consistent, checked, read_pixels[i]};
     end
     beat_next[124:120] = read_header[7:3];
