# RTL of the power-up fix revision, for patch -p1 on a copy of the sources
--- a/rtl/quartzite_sgm.sv
+++ b/rtl/quartzite_sgm.sv
@@ -109,6 +109,7 @@
         .core_clk(core_clk),
         .core_logic_reset(core_logic_reset),
         .reg_reset_n(reg_rst_n),
+        .scan_mode(scan_mode),
         .reg_req(reg_req),
         .reg_write(reg_write),
         .reg_addr(reg_addr[7:2]),
--- a/rtl/sgm_regs.sv
+++ b/rtl/sgm_regs.sv
@@ -9,6 +9,7 @@
     input core_clk,
     input core_logic_reset,
     input reg_reset_n,
+    input scan_mode,
 
     input reg_req,
     input reg_write,
@@ -41,7 +42,7 @@
     localparam logic [5:0] ADDRESS_ERRORS = 6'h06;
     localparam logic [5:0] ADDRESS_REGIONS = 6'h07;
 
-    localparam logic [31:0] IDENTITY = {16'h5347, 8'h01, 8'(DISPARITIES)};
+    localparam logic [31:0] IDENTITY = {16'h5347, 8'h03, 8'(DISPARITIES)};
 
     // Register side
 
@@ -124,6 +125,41 @@
         .q(reg_reset_n_synced)
     );
 
+    // Bypass the synchronizer in scan mode
+    // The core makes no access while reg_reset_n is low, so that a request left high by
+    // power-up in the register side is never served. Only the access flip-flop is gated.
+    // The bypass is built from kit cells for the reason given in sgm_reset_sync.
+    logic functional;
+    logic pin_term;
+    logic synced_term;
+    logic register_side_ready;
+    logic register_side_in_reset;
+
+    INVx1_ASAP7_75t_R u_block_mode_invert (
+        .A(scan_mode),
+        .Y(functional)
+    );
+
+    NAND2xp5_ASAP7_75t_R u_block_pin (
+        .A(scan_mode),
+        .B(reg_reset_n),
+        .Y(pin_term)
+    );
+
+    NAND2xp5_ASAP7_75t_R u_block_synced (
+        .A(functional),
+        .B(reg_reset_n_synced),
+        .Y(synced_term)
+    );
+
+    NAND2xp5_ASAP7_75t_R u_block_merge (
+        .A(pin_term),
+        .B(synced_term),
+        .Y(register_side_ready)
+    );
+
+    assign register_side_in_reset = ~register_side_ready;
+
     // Core side reset
     // A core reset waits while an acknowledge is on its way and the register side is out of
     // reset, so that the request is never served twice and no access completes while the
@@ -153,7 +189,7 @@
             core_ack <= 1'b0;
         end else begin
             request_taken <= request_synced;
-            access <= capture;
+            access <= capture & ~register_side_in_reset;
             core_ack <= access | (core_ack & request_synced);
         end
     end
