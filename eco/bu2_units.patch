--- a/rtl/hongze_caf.sv
+++ b/rtl/hongze_caf.sv
@@ -1,6 +1,6 @@
 // Hongze-CAF top level: reset synchronizers, clock gates, memories and units
 module hongze_caf #(
-  parameter int BUTTERFLY_UNITS = 1
+  parameter int BUTTERFLY_UNITS = 2
 ) (
   // sample ports
   input  logic        clk_sample,
