--- a/rtl/frc_pkg.sv
+++ b/rtl/frc_pkg.sv
@@ -170 +170 @@
-  parameter bit UNIT_CLOCK_GATE  = 1'b0;
+  parameter bit UNIT_CLOCK_GATE  = 1'b1;
