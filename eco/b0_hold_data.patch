--- a/rtl/frc_pkg.sv
+++ b/rtl/frc_pkg.sv
@@ -171 +171 @@
-  parameter bit HOLD_IDLE_DATA   = 1'b0;
+  parameter bit HOLD_IDLE_DATA   = 1'b1;
