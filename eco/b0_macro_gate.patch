--- a/rtl/frc_pkg.sv
+++ b/rtl/frc_pkg.sv
@@ -169 +169 @@
-  parameter bit MACRO_CLOCK_GATE = 1'b0;
+  parameter bit MACRO_CLOCK_GATE = 1'b1;
