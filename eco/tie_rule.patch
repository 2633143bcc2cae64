--- a/rtl/frc_pkg.sv
+++ b/rtl/frc_pkg.sv
@@ -11 +11 @@
-  parameter bit TIE_KEEP_LAST = 1'b0;
+  parameter bit TIE_KEEP_LAST = 1'b1;
