diff -ruN a/rtl/caf_apb_bridge.sv b/rtl/caf_apb_bridge.sv
--- a/rtl/caf_apb_bridge.sv
+++ b/rtl/caf_apb_bridge.sv
@@ -3,7 +3,9 @@
 // is up, and the core half answers with an acknowledge that holds the reply.
 // While the synchronized core reset level is active a transfer is answered at
 // once with an error, and a request still open when that level rises ends the
-// same way. Service mode is only chosen at the start of a transfer.
+// same way. Service mode is only chosen at the start of a transfer. After an
+// APB reset no transfer is decided until the core reset level has been
+// sampled since that reset ended (the settle register).
 module caf_apb_bridge (
   input  logic        clk_apb,
   input  logic        rst_apb_n,
@@ -52,11 +54,9 @@
     .q     (acknowledge_apb)
   );
 
-  // Starts from "alive" so that an access right after an APB reset is sent
-  // to the core, and a core that is in fact in reset ends it with an error.
-  caf_synchronizer #(
-    .RESET_VALUE (1'b1)
-  ) u_core_alive_sync (
+  // Starts from "in reset". The settle register below masks this value, so
+  // it only decides what a settle register that is too short would show.
+  caf_synchronizer u_core_alive_sync (
     .clk   (clk_apb),
     .rst_n (rst_apb_n),
     .d     (core_alive),
@@ -80,8 +80,25 @@
   logic          core_in_reset;
   logic          transfer_start;
 
+  // Settle register: cleared by the APB reset and filled with 1, it is full
+  // on the edge on which the core-alive synchronizer shows its first sample
+  // taken after the APB reset ended. Until then a transfer waits with
+  // apb_pready low, so the request never rises to a core that this side has
+  // not seen out of reset since its own reset.
+  logic [1:0]    settle;
+  logic          settled;
+
+  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
+    if (!rst_apb_n) begin
+      settle <= '0;
+    end else begin
+      settle <= {settle[0], 1'b1};
+    end
+  end
+
+  assign settled = settle[1];
   assign core_in_reset = !core_alive_apb;
-  assign transfer_start = (state == BRIDGE_IDLE) & apb_psel & !(apb_penable & apb_pready);
+  assign transfer_start = (state == BRIDGE_IDLE) & settled & apb_psel & !(apb_penable & apb_pready);
 
   always_ff @(posedge clk_apb or negedge rst_apb_n) begin
     if (!rst_apb_n) begin
