--- a/rtl/frc_pkg.sv
+++ b/rtl/frc_pkg.sv
@@ -12 +12 @@
-  parameter bit CLIP_FLAG     = 1'b0;
+  parameter bit CLIP_FLAG     = 1'b1;
