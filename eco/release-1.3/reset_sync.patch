diff -ruN a/rtl/scr_reset_ctrl.sv b/rtl/scr_reset_ctrl.sv
--- a/rtl/scr_reset_ctrl.sv
+++ b/rtl/scr_reset_ctrl.sv
@@ -8,14 +8,20 @@
   output logic tile_clock_hold
 );
 
+  logic       sync_d;
   logic       synced_rst_n;
   logic       core_stage;
   logic [1:0] tile_stage;
   logic       tile_released;
 
+  // In test mode the synchronizer's first stage loads a constant one, so that
+  // a capture with rst_n changing cannot race that stage's clock. The bypasses
+  // carry the reset to the core in test mode, so no output changes there.
+  assign sync_d = rst_n_pin | test_mode;
+
   scr_sync2 u_sync (
     .clk (clk),
-    .d   (rst_n_pin),
+    .d   (sync_d),
     .q   (synced_rst_n)
   );
 
